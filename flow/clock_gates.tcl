# Clock gate groups

# Split sinks into groups by halving the longer side of their box
proc sink_groups {sinks size span} {
  set x_values [lmap sink $sinks {lindex $sink 0}]
  set y_values [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [sink_groups [lrange $sorted $half end] $size $span]]
}

# Find whether a pin's fan-in reaches an input port before a register
proc from_port {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 24} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      return 0
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [from_port $input [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Give each group of a gate's flops a gate of its own at their centroid
# A gate with 100 to 170 flops spread over up to 1.6 mm got a gated tree six levels deep,
# so that the gate was clocked 0.7 ns ahead of its flops. Gates with port-driven enables
# then broke the port-register skew, and long leaf wires broke the clock-pin slew. The
# copies share the enable and test pins of the original. A gate whose enable comes from a
# port gets groups small enough to need no buffer below it, because its clock arrival
# counts in the port-register skew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates 0
set port_gates 0
set copies 0
set port_buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  incr gates
  if {[from_port [$gate findITerm GATE] 0]} {
    incr port_gates
    puts "clock gates: [$gate getName] has a port-driven enable"
    set group_size 8
    set group_span [expr {80 * $dbu}]
  } else {
    set group_size 32
    set group_span [expr {300 * $dbu}]
  }
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set groups [sink_groups $sinks $group_size $group_span]

  # Keep the first group on the original gate
  set members [list $gate]
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_group$index"]
    foreach iterm [$gate getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && $iterm ne $output} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
      }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_group$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend members $copy
    incr index
    incr copies
  }

  # Drive the flops of a port-driven gate through one buffer that the tree builder skips
  # The tree builder puts two levels below every gate, which clocks the gate 0.54 ns
  # ahead of the port registers. With its output left alone, the gate is balanced as
  # a sink and its flops follow it by a gate and a buffer.
  if {$group_size == 8} {
    foreach member $members {
      set sink_net [[$member findITerm GCLK] getNet]
      set buffer [odb::dbInst_create $block $port_buffer "[$member getName]_port_buffer"]
      set gate_net [odb::dbNet_create $block "[$member getName]_port_clock"]
      $gate_net setSigType CLOCK
      [$member findITerm GCLK] disconnect
      [$member findITerm GCLK] connect $gate_net
      [$buffer findITerm A] connect $gate_net
      [$buffer findITerm X] connect $sink_net
      lassign [$member getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
}
global_connect
puts "clock gates: $gates gates, $port_gates of them port-driven, $copies copies added"
