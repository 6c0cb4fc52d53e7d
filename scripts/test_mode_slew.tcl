# Test-mode net slew and fanout

# Read one corner, named by TEST_MODE_CORNER. TEST_MODE_DB, TEST_MODE_SPEF, TEST_MODE_LIBS and
# TEST_MODE_SDC give the routed layout, its parasitics, the corner's Liberty and the
# functional SDC.
foreach name {TEST_MODE_DB TEST_MODE_SPEF TEST_MODE_LIBS TEST_MODE_SDC TEST_MODE_CORNER} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(TEST_MODE_DB) $::env(TEST_MODE_SPEF) $::env(TEST_MODE_LIBS) $::env(TEST_MODE_SDC)] {
  if {![file exists $path]} {
    puts "FAIL: $path does not exist"
    exit 1
  }
}
if {![string match *.spef $::env(TEST_MODE_SPEF)]} {
  puts "FAIL: $::env(TEST_MODE_SPEF) is not a SPEF file"
  exit 1
}
set corner $::env(TEST_MODE_CORNER)

# Limits
# The SDC holds test_mode constant, so no repair sees these nets and only the kit's
# 2.5 ns input limit would bound their slew. They are held to 0.5 ns instead, a project
# figure between that limit and the 0.15 ns clock-pin target. The fanout limit is the
# kit's default_max_fanout. Antenna diodes are not counted, as sign-off counts none as fanout.
set slew_limit 0.5
if {[info exists ::env(TEST_MODE_SLEW_LIMIT)]} {
  set slew_limit $::env(TEST_MODE_SLEW_LIMIT)
}
set fanout_limit 8

# Load the layout at one corner
puts "test-mode slew $corner: reading $::env(TEST_MODE_DB)"
read_db $::env(TEST_MODE_DB)
foreach lib $::env(TEST_MODE_LIBS) {
  read_liberty $lib
}
read_spef $::env(TEST_MODE_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(TEST_MODE_SDC) {
  read_sdc $sdc
}

# Release test_mode so that its nets carry transitions
# The port keeps the SDC's driving cell, which sets its input transition.
set port [get_ports -quiet test_mode]
if {$port eq ""} {
  puts "FAIL: no port test_mode"
  exit 1
}
unset_case_analysis $port
sta::find_timing

# Read each pin's max_transition from the Liberty, with the library default beside it
set pin_limits [dict create]
set library_limits {}
foreach lib $::env(TEST_MODE_LIBS) {
  set source [open $lib]
  set cell ""
  set pin ""
  set library_limit ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set library_limit $value
    } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set pin_limits "$cell/$pin" $value
    }
  }
  close $source
  lappend library_limits $library_limit
}

proc liberty_limit {master pin} {
  if {[dict exists $::pin_limits "$master/$pin"]} {
    return [dict get $::pin_limits "$master/$pin"]
  }
  foreach value $::library_limits {
    if {$value ne ""} {
      return $value
    }
  }
  return ""
}

# Collect the port's net and every net below it through buffers and inverters
set block [ord::get_db_block]
set nets {}
set frontier [list [[$block findBTerm test_mode] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} {
    continue
  }
  lappend nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
if {[llength $nets] < 2} {
  puts "FAIL: test_mode reaches no buffer or inverter"
  exit 1
}

# Report slew and fanout on each net
set scene [sta::cmd_scene]
set worst 0.0
set worst_pin ""
set misses 0
set pins_checked 0
foreach net $nets {
  set name [$net getName]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin_name
    } elseif {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [list $pin_name [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq ""} {
    set driver [[lindex [$net getBTerms] 0] getName]
  }
  set driver_pin [sta::find_pin $driver]
  if {$driver_pin eq "NULL" || $driver_pin eq ""} {
    puts "FAIL: no timing pin $driver"
    exit 1
  }
  if {![sta::parasitics_annotated $driver_pin $scene]} {
    puts "FAIL: net $name has no parasitics from $::env(TEST_MODE_SPEF)"
    exit 1
  }
  set fanout [llength $loads]
  set driver_slew [get_property $driver_pin slew_max]
  set net_worst 0.0
  foreach load $loads {
    lassign $load pin_name master mterm
    set pin [sta::find_pin $pin_name]
    set slew [expr {$pin eq "NULL" || $pin eq "" ? "" : [get_property $pin slew_max]}]
    if {![string is double -strict $slew] || $slew <= 0.0} {
      puts "FAIL: no slew at $pin_name"
      exit 1
    }
    set limit [liberty_limit [$master getName] $mterm]
    if {$limit eq ""} {
      puts "FAIL: no max_transition for [$master getName] $mterm"
      exit 1
    }
    incr pins_checked
    puts [format "%-5s %-28s %-26s %-16s slew %.3f ns, Liberty limit %.3f" \
      $corner $name $pin_name [$master getName] $slew $limit]
    set net_worst [expr {max($net_worst, $slew)}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
    if {$slew > $limit || $slew > $slew_limit} {
      puts [format "MISS %s slew %.3f ns over %.3f" $pin_name $slew [expr {min($limit, $slew_limit)}]]
      incr misses
    }
  }
  puts [format "%-5s %-28s driven by %s (slew %.3f ns), fanout %d, worst load slew %.3f ns" \
    $corner $name $driver $driver_slew $fanout $net_worst]
  if {$fanout > $fanout_limit} {
    puts "MISS $name fanout $fanout over $fanout_limit"
    incr misses
  }
}
if {$pins_checked == 0} {
  puts "FAIL: the test-mode nets have no loads"
  exit 1
}

puts [format "test-mode slew %s: %d nets, %d load pins, worst slew %.3f ns at %s, limit %.3f, fanout limit %d, %d misses" \
  $corner [llength $nets] $pins_checked $worst $worst_pin $slew_limit $fanout_limit $misses]
if {$misses > 0} {
  puts "FAIL"
  exit 1
}
puts "PASS"
