# Release and test-mode buffer trees

# Each copy of the reset release reaches its region's clock gates through a NAND with
# the inverted test_mode, up to 400 test enables spread over a region. Left to the
# repair, these nets became chains of up to thirteen sg13g2_buf_1 and sg13g2_buf_2 and
# took 7 ns of the 8 ns period. They get a planned tree instead: leaf buffers for groups
# of up to 8 test enables within 150 um, upper buffers for groups of up to 8 within
# 600 um and then by count, and a root buffer at the driver. Each buffer is sized by its
# pins and wire as the clock buffers are, for 0.15 ns of output slew. The test-mode nets
# are constant in both modes, so no repair sees them, and they get the same tree with
# leaves of 600 um, because their loads are few and far apart. The trees are built once
# the clock trunk has copied the gates, with its grouping and sizing.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
global tree_fanout
set tree_fanout 8

proc tree_sink {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y $iterm]
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Follow a net up through buffers to the logic that drives it
proc tree_root {net} {
  set driver [tree_driver $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [tree_driver $net]
  }
  return $net
}

# Take out the buffers that the placer's timing repair put on a net
proc flatten_net {net} {
  set removed 0
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    incr removed [flatten_net $output]
    foreach load [tree_loads $output] {
      $load disconnect
      $load connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

proc tree_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Build the tree of one net, level by level from its loads
# The loads are grouped by 8 within 150 um for the leaves, then within 600 um and then
# by count alone, until 8 nodes or fewer remain for a root buffer at the driver.
proc build_tree {net prefix leaf_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nodes [lmap iterm [tree_loads $net] {tree_sink $iterm}]
  set level 1
  set buffers 0
  while {[llength $nodes] > $::tree_fanout} {
    set span [expr {($level == 1 ? $leaf_span : ($level == 2 ? 600 : 100000)) * $dbu}]
    set next {}
    set index 0
    foreach group [clock_groups $nodes $::tree_fanout $span] {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
      set name "${prefix}_level${level}_$index"
      set group_net [odb::dbNet_create $block "${name}_net"]
      foreach node $group {
        [lindex $node 2] disconnect
        [lindex $node 2] connect $group_net
      }
      set buffer [tree_buffer $name [clock_buffer_master $x $y $group] $x $y $net $group_net]
      lappend next [tree_sink [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set nodes $next
    incr level
  }

  # Drive the top level from a root buffer beside the driver
  set driver [tree_driver $net]
  lassign [$driver getAvgXY] found x y
  set root_net [odb::dbNet_create $block "${prefix}_root_net"]
  foreach node $nodes {
    [lindex $node 2] disconnect
    [lindex $node 2] connect $root_net
  }
  tree_buffer "${prefix}_root" [clock_buffer_master $x $y $nodes] $x $y $net $root_net
  incr buffers
  return [list [expr {$level - 1}] $buffers]
}

# Find the nets that drive the clock gates' test enables
# Every such net gets a tree, even one of 8 loads or fewer, which is then a root buffer
# alone. Trial f8 left the registers region's net on its NAND after the placer's
# buffers were taken out, 0.20 pF at 1.89 ns of slew, and the domain reset behind it
# missed recovery by 0.34 ns at global routing.
set release_nets {}
set removed 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm SCE] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set net [tree_root $net]

  # Leave gates whose test enable is test_mode alone to the test-mode trees below
  if {[tree_driver $net] eq "NULL"} {
    continue
  }
  if {[lsearch -exact $release_nets $net] < 0} {
    incr removed [flatten_net $net]
    lappend release_nets $net
  }
}
if {[llength $release_nets] == 0} {
  utl::error FLW 951 "fanout trees: no net drives a clock-gate test enable"
}

# Find the test-mode nets: the port's net and the nets of the inverters on it
set test_nets {}
set frontier [list [[$block findBTerm test_mode] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[llength [$net getBTerms]] == 0} {
    incr removed [flatten_net $net]
  }
  lappend test_nets $net
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}
puts "fanout trees: $removed buffers of the placer's repair taken out"

# Build the trees
set index 0
foreach net $release_nets {
  set loads [llength [tree_loads $net]]
  lassign [build_tree $net "release_tree$index" 150] levels buffers
  puts "fanout trees: [$net getName], $loads test enables, $levels levels below a root buffer, $buffers buffers"
  incr index
}
set index 0
foreach net $test_nets {
  set loads [llength [tree_loads $net]]
  if {$loads <= $tree_fanout} {
    continue
  }
  lassign [build_tree $net "test_mode_tree$index" 600] levels buffers
  puts "fanout trees: [$net getName], $loads test-mode loads, $levels levels below a root buffer, $buffers buffers"
  incr index
}
global_connect
