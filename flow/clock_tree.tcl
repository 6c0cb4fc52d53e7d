# Timing repair after the clock tree

# Split clock buffers that drive more than eight loads
# The tree builder leaves a few branch buffers of the gated trees with 16 loads, over the
# kit's fanout limit, and their clock pins then reach 370 ps of slew. Each split takes
# the loads in order of x and gives every eight of them a copy of the buffer, on the same
# input net and at their centroid.
proc split_clock_buffers {limit} {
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
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set name "[$inst getName]_split$first"
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$first"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [$input getNet]
      [$copy findITerm X] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr split
    }
  }
  return $split
}

# Repeat until no parent is pushed over the limit by the copies
for {set round 1} {$round <= 4} {incr round} {
  set copies [split_clock_buffers 8]
  puts "clock tree: round $round added $copies buffer copies"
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

# Buffer the scan enable, which the placement constraints held constant, so that the
# resizer left its 8,000 loads on one net
repair_design_helper
detailed_placement
estimate_parasitics -placement
puts "clock tree: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "clock tree: after repair"
report_tns
report_worst_slack -max
report_worst_slack -min
