# Port-register skew
#
# Sign-off holds every register on a port path within 0.5 ns of the mean clock arrival
# of all registers of its clock. The tree builder puts the ungated registers on a tree of their
# own, and the port registers, spread along the die's edges, are its sparsest sinks:
# in route3-lanes4 rx_valid was 0.518 ns after the mean, behind a leaf that the tree's
# wire repair had reached across 700 um, and the tree database of the next pass showed
# rx_valid and rx_tready 0.76 ns late for the same reason. Each port flip-flop more
# than the given distance from the mean moves to the clock net nearby, with the same
# clock source, whose driver's arrival is nearest the mean. A net's source is the gate
# or port found by going up through its buffers, so a gated register never leaves its
# gate. Clock gates stay where they are, since moving one moves all of its registers.
# The flow runs this after the tree on the placement estimate, and again in the ECO on
# the routed design's extraction. This move, used by the tree builder's variant only,
# measures from the port registers' own mean; the trunk variant's clusters are brought
# to the mean of all registers (clock_trunk.tcl, clock_balance.tcl).

proc port_skew_arrival {pin} {
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL" && $path ne ""} {
      return [expr {[$path arrival] * 1e9}]
    }
  }
  return ""
}

proc port_skew_is_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# The driver of a net, as an instance terminal, or NULL for a port
proc port_skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The gate or port above a clock net, through its buffers
proc port_skew_source {net} {
  while 1 {
    set driver [port_skew_driver $net]
    if {$driver eq "NULL"} {
      return "port:[$net getName]"
    }
    set inst [$driver getInst]
    if {![port_skew_is_buffer $inst]} {
      return "cell:[$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "none"
    }
  }
}

# The clock pins of the registers on paths from input ports and to output ports
proc port_skew_registers {} {
  set registers {}
  foreach port [all_inputs] {
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 64 -endpoint_path_count 1] {
      set inst [sta::Pin_instance [$path_end pin]]
      set clock_pin [get_pins -quiet "[get_full_name $inst]/CLK"]
      if {[$path_end is_check] && $clock_pin ne ""} {
        dict set registers [get_name [$path_end target_clk]] [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  # A path's pins run from its end back to the clock port, through the launching
  # register's clock pin. Reading the first pin found only the output port itself, so
  # until run r18 no register that drives an output joined this list (the 71 data and
  # last registers of tx_, symbol_ and estimate_ and tap_tready), while sign-off counts
  # them.
  foreach port [all_outputs] {
    foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 8 -endpoint_path_count 8] {
      foreach pin [lreverse [[$path_end path] pins]] {
        if {[get_property $pin is_register_clock]} {
          dict set registers [get_name [$path_end target_clk]] [get_full_name $pin] $pin
          break
        }
      }
    }
  }
  return $registers
}

# Drop a net from the candidates once it has eight loads
proc port_skew_drop_full {sinks net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads < 8} {
    return $sinks
  }
  dict for {source entries} $sinks {
    dict set sinks $source [lmap entry $entries {expr {[lindex $entry 0] eq $net ? [continue] : $entry}}]
  }
  return $sinks
}

# Move the registers over the distance; return the names of the nets that changed
proc balance_port_registers {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {250 * $dbu}]
  sta::find_timing

  # Clock nets with room for a load, by source, with their driver's place and arrival
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [port_skew_driver $net]
    if {$driver eq "NULL" || ![port_skew_is_buffer [$driver getInst]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      continue
    }
    set driver_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$driver_pin eq ""} {
      continue
    }
    set arrival [port_skew_arrival $driver_pin]
    if {$arrival eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    dict lappend sinks [port_skew_source $net] [list $net $x $y $arrival]
  }

  set changed {}
  dict for {clock pins} [port_skew_registers] {
    set arrivals {}
    dict for {name pin} $pins {
      set arrival [port_skew_arrival $pin]
      if {$arrival ne ""} {
        dict set arrivals $name $arrival
      }
    }
    if {[dict size $arrivals] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    puts [format "port skew: %s, %d port registers, mean clock arrival %.3f ns" $clock [dict size $arrivals] $mean]
    dict for {name arrival} $arrivals {
      set off [expr {$arrival - $mean}]
      if {abs($off) <= $distance} {
        continue
      }
      set iterm [sta::sta_to_db_pin [dict get $pins $name]]
      if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set net [$iterm getNet]
      set source [port_skew_source $net]
      lassign [$iterm getAvgXY] found x y
      set best {}
      if {[dict exists $sinks $source]} {
        foreach sink [dict get $sinks $source] {
          lassign $sink sink_net sink_x sink_y sink_arrival
          if {$sink_net eq $net || abs($sink_x - $x) + abs($sink_y - $y) > $reach} {
            continue
          }
          # The register's own wire adds a little to its driver's arrival
          set new_off [expr {$sink_arrival + 0.05 - $mean}]
          if {$best eq {} || abs($new_off) < abs([lindex $best 1])} {
            set best [list $sink_net $new_off]
          }
        }
      }
      if {$best eq {} || abs([lindex $best 1]) > abs($off) - 0.1} {
        puts [format "port skew: %s at %+.3f ns from the mean, no better clock net within 250 um" $name $off]
        continue
      }
      lassign $best sink_net new_off
      $iterm disconnect
      $iterm connect $sink_net
      # Leave no net with eight loads or more
      set sinks [port_skew_drop_full $sinks $sink_net]
      lappend changed [$net getName] [$sink_net getName]
      puts [format "port skew: %s moved from %s (%+.3f ns) to %s (about %+.3f ns)" \
        $name [$net getName] $off [$sink_net getName] $new_off]
    }
  }

  # Remove the buffers that are left with no load, and any above them that follow
  set removed 0
  set nets [lsort -unique $changed]
  while {[llength $nets] > 0} {
    set net [[ord::get_db_block] findNet [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set driver [port_skew_driver $net]
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL" || ![port_skew_is_buffer [$driver getInst]]} {
      continue
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    puts "port skew: [$buffer getName] has no load left and is removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets [$input getName]
      lappend changed [$input getName]
    }
  }
  return [lsort -unique [lmap name $changed {expr {[[ord::get_db_block] findNet $name] eq "NULL" ? [continue] : $name}}]]
}
