# Clock insertion delay and port-register skew

# Read one corner and one mode, named by CLOCK_CORNER and CLOCK_MODE. CLOCK_DB, CLOCK_SPEF,
# CLOCK_LIBS and CLOCK_SDC give the layout, its parasitics, the corner's Liberty and the mode's SDC.
foreach name {CLOCK_DB CLOCK_SPEF CLOCK_LIBS CLOCK_SDC CLOCK_CORNER CLOCK_MODE} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
# CLOCK_SPEF may instead name the platform's wire RC script, for a placed database
foreach path [concat $::env(CLOCK_DB) $::env(CLOCK_SPEF) $::env(CLOCK_LIBS) $::env(CLOCK_SDC)] {
  if {![file exists $path]} {
    puts "FAIL: $path does not exist"
    exit 1
  }
}
set label "$::env(CLOCK_MODE)/$::env(CLOCK_CORNER)"

# Load the layout at one corner
puts "clock report $label: reading $::env(CLOCK_DB)"
read_db $::env(CLOCK_DB)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {[string match *.spef $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(CLOCK_SPEF)
  estimate_parasitics -placement
}
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
sta::find_timing

# Read the late arrival of the rising clock edge at a pin
proc pin_arrival {pin} {
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL" && $path ne ""} {
      return [expr {[$path arrival] * 1e9}]
    }
  }
  return ""
}

proc summary {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  set spread [expr {max([lindex $values end] - $mean, $mean - [lindex $values 0])}]
  return [list [lindex $values 0] $mean [lindex $values end] $spread]
}

# Report insertion delay at every register of each clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set macros {}
  foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    if {[string match *A_CLK [get_full_name $pin]]} {
      dict set macros [get_full_name $pin] $arrival
    } else {
      lappend arrivals $arrival
    }
  }
  if {$arrivals eq ""} {
    puts "FAIL: $label $name reaches no register"
    exit 1
  }
  lassign [summary $arrivals] low mean high spread
  set flop_mean($name) $mean
  puts [format "%-12s %-5s insertion delay %.3f to %.3f ns, mean %.3f, at %d flops" \
    $label $name $low $high $mean [llength $arrivals]]
  dict for {pin arrival} $macros {
    puts [format "%-12s %-5s %-40s %.3f ns, %.3f ns ahead of the flops' mean" \
      $label $name $pin $arrival [expr {$mean - $arrival}]]
  }
}

# Report the tree's depth and delay below each clock gate
proc levels_below {net} {
  set deepest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if {$output ne "NULL" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
        && [$output getNet] ne "NULL"} {
      set deepest [expr {max($deepest, 1 + [levels_below [$output getNet]])}]
    }
  }
  return $deepest
}

proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
      set found [concat $found [sinks_below [$output getNet]]]
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

set depth_count [dict create]
set gate_count 0
set worst_gate ""
set worst_lead 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_count
  set net [[$inst findITerm GCLK] getNet]
  dict incr depth_count [levels_below $net]
  set gate_arrival [pin_arrival [sta::find_pin "[$inst getName]/CLK"]]
  foreach sink [sinks_below $net] {
    set sink_pin [sta::find_pin $sink]
    if {$sink_pin eq "NULL" || $gate_arrival eq ""} {
      continue
    }
    set arrival [pin_arrival $sink_pin]
    if {$arrival ne "" && $arrival - $gate_arrival > $worst_lead} {
      set worst_lead [expr {$arrival - $gate_arrival}]
      set worst_gate [$inst getName]
    }
  }
}
set histogram [lmap depth [lsort -integer [dict keys $depth_count]] {format "%d levels: %d" $depth [dict get $depth_count $depth]}]
puts [format "%-12s clock gates %d, buffer levels below a gate: %s" $label $gate_count [join $histogram ", "]]
if {$gate_count > 0} {
  puts [format "%-12s largest gate-to-register delay %.3f ns, below %s" $label $worst_lead $worst_gate]
}

# Report where the launch and capture clocks of the 20 worst setup paths part
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set launch [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
  set capture_path [$path_end target_clk_path]
  if {$capture_path eq "NULL" || $capture_path eq ""} {
    continue
  }
  set capture [lreverse [lmap pin [$capture_path pins] {get_full_name $pin}]]
  set clock_pins [lsearch -all -inline -glob $launch */CLK]
  set end_pin [lindex $capture end]
  if {$clock_pins eq ""} {
    puts [format "%-12s path to %s starts at a port" $label $end_pin]
    continue
  }
  set launch_clock_pin [lindex $clock_pins end]
  set common ""
  foreach launch_pin $launch capture_pin $capture {
    if {$launch_pin ne $capture_pin} {
      break
    }
    set common $launch_pin
  }
  if {$common eq ""} {
    puts [format "%-12s path to %s: launch and capture clocks share no pin" $label $end_pin]
    continue
  }
  set common_arrival [pin_arrival [sta::find_pin $common]]
  puts [format "%-12s slack %.3f ns to %s: clocks part at %s (%.3f ns), then %.3f ns to the launch and %.3f ns to the capture register" \
    $label [expr {[$path_end slack] * 1e9}] $end_pin $common $common_arrival \
    [expr {[pin_arrival [sta::find_pin $launch_clock_pin]] - $common_arrival}] \
    [expr {[pin_arrival [sta::find_pin $end_pin]] - $common_arrival}]]
}

# Report the skew of the registers on port paths
proc clock_pin_of {pin} {
  set inst [get_full_name [sta::Pin_instance $pin]]
  foreach name {CLK A_CLK} {
    set found [get_pins -quiet "$inst/$name"]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

set registers {}
foreach port [all_inputs] {
  foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 64 -endpoint_path_count 1] {
    set clock_pin [clock_pin_of [$path_end pin]]
    if {[$path_end is_check] && $clock_pin ne ""} {
      dict set registers [get_name [$path_end target_clk]] [get_full_name $clock_pin] [pin_arrival $clock_pin]
    }
  }
}
# A path's pins run from its end back to the clock port, through the launching
# register's clock pin, which is the one taken. Reading the first pin found only the
# output port itself, so until run r18 this report left out every register that
# drives an output.
foreach port [all_outputs] {
  foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 8 -endpoint_path_count 8] {
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[get_property $pin is_register_clock]} {
        dict set registers [get_name [$path_end target_clk]] [get_full_name $pin] [pin_arrival $pin]
        break
      }
    }
  }
}
# Hold each port register within the skew limit of its clock's mean arrival
# The mean is that of every flop of the clock, as sign-off takes it: in run r18 sign-off
# read 0.625 ns from the flops' mean of 1.975 ns, where the distance from the port
# registers' own mean was 0.361 ns.
# The default of 0.5 ns is the bound that applies to a block with macros.
set skew_limit 0.5
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
set skew_misses 0
dict for {name pins} $registers {
  lassign [summary [dict values $pins]] low port_mean high
  set mean $flop_mean($name)
  set spread [expr {max($high - $mean, $mean - $low)}]
  puts [format "%-12s %-5s port registers %d, clock arrival %.3f to %.3f ns, mean %.3f, largest distance from the flops' mean of %.3f ns %.3f ns" \
    $label $name [dict size $pins] $low $high $port_mean $mean $spread]
  dict for {pin arrival} $pins {
    if {abs($arrival - $mean) > $skew_limit} {
      puts [format "MISS %s %s clock arrival %.3f ns, %.3f ns from the flops' mean, limit %.3f" \
        $name $pin $arrival [expr {$arrival - $mean}] $skew_limit]
      incr skew_misses
    }
  }
}
puts "clock report $label: $skew_misses port registers over the skew limit of $skew_limit ns"

# Hold every clock-tree pin to the SDC's clock-path slew limit, if it sets one
set limit ""
foreach sdc $::env(CLOCK_SDC) {
  set source [open $sdc]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_max_transition\M} $line] && [string match *-clock_path* $line]
        && [regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> value]} {
      set limit $value
    }
  }
  close $source
}
if {$limit eq ""} {
  puts "clock report $label: the SDC sets no clock-path slew limit"
  exit [expr {$skew_misses > 0}]
}
set over 0
set checked 0
set worst 0.0
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    foreach tree_pin [$path pins] {
      set key [get_full_name $tree_pin]
      if {[info exists seen($key)]} {
        continue
      }
      set seen($key) 1
      incr checked
      set slew [get_property $tree_pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        incr over
        if {$over <= 20} {
          puts [format "MISS %s slew %.3f ns over %.3f" $key $slew $limit]
        }
      }
    }
  }
}
puts [format "clock report %s: %d clock-tree pins, worst slew %.3f ns, limit %.3f, %d over" $label $checked $worst $limit $over]
exit [expr {$over > 0 || $skew_misses > 0}]
