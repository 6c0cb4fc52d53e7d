# Timing repair after the clock tree

# Split clock buffers by the place of their loads
# The tree builder leaves a few buffers with 16 loads, over the kit's fanout limit, and
# some level buffers of the register tree drive stray flops up to 900 um away directly,
# which gave their clock pins up to 480 ps of slew at typical. The loads of each buffer
# are halved along the longer side of their box until every group holds eight loads
# within 200 um. The group nearest the buffer stays on it, and every other group gets a
# copy of the buffer at its centroid, on the same input net. A buffer that drives only
# flops moves to the group that it keeps.
proc load_groups {loads} {
  set x_values [lmap load $loads {lindex $load 0}]
  set y_values [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  if {[llength $loads] <= 8 && $width + $height <= 200000} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}

proc centroid {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
  return [list $x $y]
}

proc split_clock_buffers {} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }

    # Only the sinks count for distance: the tree's own branches are far apart by design
    set loads {}
    set branches 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        incr branches
      }
    }
    if {[llength $loads] <= 8 && $branches > 0} {
      continue
    }
    set groups [load_groups $loads]

    # Keep the group nearest the buffer
    lassign [$inst getLocation] buffer_x buffer_y
    set nearest 0
    set best_distance ""
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [centroid [lindex $groups $index]] x y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set nearest $index
      }
    }

    if {$branches == 0 && $best_distance > 100000} {
      lassign [centroid [lindex $groups $nearest]] x y
      $inst setLocation $x $y
      incr split
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $nearest} {
        continue
      }
      set group [lindex $groups $index]
      set name "[$inst getName]_split$index"
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [$input getNet]
      [$copy findITerm X] connect $copy_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign [centroid $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr split
    }
  }
  return $split
}

# Repeat until no parent is pushed over the limit by the copies
for {set round 1} {$round <= 4} {incr round} {
  set copies [split_clock_buffers]
  puts "clock tree: round $round split or moved $copies buffers"
  if {$copies == 0} {
    break
  }
}
global_connect
detailed_placement

# Read the constraints again with the tree built, so that port delays count from the
# registers' mean clock arrival. Drop the placed port delays first, because read_sdc adds
# to them, and sta::clear_sta would leave the resizer with stale pins (ORD-2018).
set ::clock_tree_built 1
foreach clock {clk hclk} {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(MELITAEA_FLOW_SDC)
estimate_parasitics -placement

# Bring the port registers within the skew limit of their mean clock arrival
source [file join [file dirname [info script]] port_skew.tcl]
balance_port_registers 0.3

# Clock the detect product registers later
source [file join [file dirname [info script]] product_skew.tcl]
delay_product_clocks
global_connect
estimate_parasitics -placement

# Buffer the scan enable, which the placement constraints held constant, so that the
# resizer left its 8,000 loads on one net
repair_design_helper
detailed_placement
estimate_parasitics -placement
puts "clock tree: before repair"
report_worst_slack -max
report_worst_slack -min

# Give flops with long output nets the stronger drive
# Repair left a stage-4 flop of the carrier processor at drive 1 with 149 fF on its
# output, which cost 0.9 ns routed. Only the flop's width changes, so the tree stays.
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_s?dfrbpq?)_1$} $master match family] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set x_values {}
  set y_values {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend x_values $x
    lappend y_values $y
  }
  set length [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]
                    + [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  if {$length > 200 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    $inst swapMaster [[ord::get_db] findMaster ${family}_2]
    incr sized
  }
}
puts "clock tree: $sized flops with output nets over 200 um moved to drive 2"
detailed_placement
estimate_parasitics -placement

# Repair setup and hold at both corners
# Setup read 0.6 to 0.8 ns worse at global routing than on this placement estimate in
# the trial of the product anchors (-0.76 ns before repair, after +0.02 here), so setup
# is repaired here with 0.5 ns of margin and global routing starts near its target.
set flow_setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 0.5
repair_timing_helper
set ::env(SETUP_SLACK_MARGIN) $flow_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "clock tree: after repair"
report_tns
report_worst_slack -max
report_worst_slack -min
