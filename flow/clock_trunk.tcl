# Clock trunk and branches

# The flow sources this file inside a procedure, and the procedures below share these
global clock_dbu clock_buffers port_registers port_top
global root_x root_y root_net region_root branch_point branch_net region_stages spare_units

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_units {}

# Estimate the clock nets on Metal4 and Metal5, where global routing keeps them
set_wire_rc -clock -layers {Metal4 Metal5}

# Split sinks into groups by halving the longer side of their box
proc clock_groups {sinks size span} {
  set x_values [lmap sink $sinks {lindex $sink 0}]
  set y_values [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [clock_groups [lrange $sorted $half end] $size $span]]
}

proc clock_centroid {sinks} {
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  return [list $x $y]
}

proc clock_sink {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y $iterm]
}

# Input capacitance of a pin from the Liberty of its cell, in pF
proc clock_pin_capacitance {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::clock_capacitance($key)]} {
    set pin [lindex [get_lib_pins -quiet */$key] 0]
    set ::clock_capacitance($key) [expr {$pin eq "" ? 0.0 : [get_property $pin capacitance]}]
  }
  return $::clock_capacitance($key)
}

# Size a clock buffer for its pins and a Steiner estimate of its wire
# The limits are the loads at which each size gives 0.15 ns of output slew at the slow
# corner from a 0.1 ns input.
proc clock_buffer_master {x y sinks} {
  set load 0.0
  set length 0
  foreach sink $sinks {
    set load [expr {$load + [clock_pin_capacitance [lindex $sink 2]]}]
    set length [expr {$length + abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
  }
  set load [expr {$load + 0.7 * $length / double($::clock_dbu) * 1.448e-4}]
  foreach {limit name} {0.043 sg13g2_buf_2 0.082 sg13g2_buf_4 0.17 sg13g2_buf_8} {
    if {$load <= $limit} {
      return $name
    }
  }
  return sg13g2_buf_16
}

# A net takes its driver's name with a suffix, because Verilog gives cells and nets
# one name space
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr ::clock_buffers
  return $inst
}

# Drive each group of sinks from a buffer of its own at the group's centroid
proc clock_leaves {prefix input groups} {
  set index 0
  foreach group $groups {
    lassign [clock_centroid $group] x y
    set net [clock_net "${prefix}_leaf$index"]
    clock_buffer "${prefix}_leaf$index" [clock_buffer_master $x $y $group] $x $y $input $net
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
    }
    incr index
  }
}

# The unit of an instance is the first level of its name, except that each copy of
# the reset release for the clock gates' test enables belongs to the unit whose gates
# it serves, so that the release and the gates share their clock down to one branch.
# The copies are numbered as the regions of the test enable in the top level.
proc clock_unit_of {name} {
  if {[dict exists $::spare_units $name]} {
    return [dict get $::spare_units $name]
  }
  if {[regexp {^u_reset_synchronizer\.g_region\\?\[([0-9]+)\\?\]} $name -> index]} {
    set served {u_sample_path u_walk_control u_tap_bank u_capture u_carrier_processor}
    set lane [expr {$index - [llength $served]}]
    return [expr {$lane < 0 ? [lindex $served $index] : "u_lane$lane"}]
  }
  return [lindex [split $name .] 0]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [string match sg13g2_*df* [$master getName]]}]
}

set clock_dbu $dbu
set clock_buffers 0

# Copy a clock gate, with its enable and test pins, onto a new output net
proc clock_gate_copy {gate index} {
  set block [ord::get_db_block]
  set output [$gate findITerm GCLK]
  if {$index == 0} {
    return [list $gate [$output getNet]]
  }
  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
  foreach iterm [$gate getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && $iterm ne $output} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
    }
  }
  set copy_net [clock_net "[[$output getNet] getName]_copy$index"]
  [$copy findITerm GCLK] connect $copy_net
  return [list $copy $copy_net]
}

# Put the flops of each clock gate below leaf buffers
# Each copy of a gate serves at most 16 flops within 120 um through two leaves of 8
# flops within 80 um. The gate then drives about 20 fF, within the 21.5 fF at which its
# output slew reaches 0.15 ns at the slow corner.
set gates 0
set copies 0
set port_gates 0
set clock_unit {}
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  incr gates
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set registers {}
  set port_buffer NULL
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    if {[is_register_clock $iterm]} {
      lappend registers [clock_sink $iterm]
    } elseif {[string match *_port_buffer [[$iterm getInst] getName]]} {
      set port_buffer [$iterm getInst]
    } else {
      utl::error FLW 971 "clock trunk: [$gate getName] drives [[$iterm getInst] getName], which is not a flop"
    }
  }

  # A gate with a port-driven enable is itself a port register. Its copies serve 4 flops
  # within 40 um, about 18 fF, directly and stand behind a level buffer, so that the
  # gate's clock pin is about 0.25 ns ahead of its flops instead of 0.47 ns.
  if {$port_buffer ne "NULL"} {
    set flop_net [[$port_buffer findITerm X] getNet]
    foreach iterm [$flop_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend registers [clock_sink $iterm]
      }
    }
    odb::dbInst_destroy $port_buffer
    odb::dbNet_destroy $flop_net
    set source_net [[$gate findITerm CLK] getNet]
    set index 0
    foreach group [clock_groups $registers 4 [expr {40 * $dbu}]] {
      lassign [clock_gate_copy $gate $index] member member_net
      lassign [clock_centroid $group] x y
      $member setLocation $x $y
      $member setPlacementStatus PLACED
      foreach sink $group {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $member_net
      }
      set level_net [clock_net "[$member getName]_level"]
      [$member findITerm CLK] disconnect
      [$member findITerm CLK] connect $level_net
      clock_buffer "[$member getName]_level" sg13g2_buf_1 $x $y $source_net $level_net
      dict set clock_unit "[$member getName]_level" [clock_unit_of [$gate getName]]
      if {$index > 0} {
        incr copies
      }
      incr index
    }
    incr port_gates
    continue
  }

  set index 0
  foreach group [clock_groups $registers 16 [expr {120 * $dbu}]] {
    lassign [clock_gate_copy $gate $index] member member_net
    lassign [clock_centroid $group] x y
    $member setLocation $x $y
    $member setPlacementStatus PLACED
    clock_leaves [$member getName] $member_net [clock_groups $group 8 [expr {80 * $dbu}]]
    if {$index > 0} {
      incr copies
    }
    incr index
  }
}
puts "clock trunk: $gates clock gates, $copies copies added, $port_gates with port-driven enables"

# Give each spare flop the unit of the nearest register on its clock
foreach port {clk hclk} {
  set registers {}
  set spares {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {![is_register_clock $iterm]} {
      continue
    }
    if {[string match spare_* [[$iterm getInst] getName]]} {
      lappend spares [clock_sink $iterm]
    } else {
      lappend registers [clock_sink $iterm]
    }
  }
  foreach spare $spares {
    lassign $spare x y iterm
    set best -1
    foreach register $registers {
      set distance [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set unit [clock_unit_of [[[lindex $register 2] getInst] getName]]
      }
    }
    dict set spare_units [[$iterm getInst] getName] $unit
  }
}
puts "clock trunk: [dict size $spare_units] spare flops join the unit of their nearest register"

# Put the ungated flops two buffers deep, as deep as a gate and its leaf
# The level buffers are grouped by unit, so that each stays on its unit's branch.
foreach port {clk hclk} {
  set net [[$block findBTerm $port] getNet]
  set units {}
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      dict lappend units [clock_unit_of [[$iterm getInst] getName]] [clock_sink $iterm]
    }
  }
  set index 0
  dict for {unit registers} $units {
    foreach group [clock_groups $registers 16 [expr {120 * $dbu}]] {
      lassign [clock_centroid $group] x y
      set name "${port}_level$index"
      set level_net [clock_net $name]
      clock_buffer $name sg13g2_buf_2 $x $y $net $level_net
      dict set clock_unit $name $unit
      clock_leaves $name $level_net [clock_groups $group 8 [expr {80 * $dbu}]]
      incr index
    }
  }
  puts "clock trunk: ungated $port flops of [dict size $units] units below $index level buffers"
}

# Group the units by what talks to what, so that the worst paths of each class share
# their clock down to one branch. The taps sit with the lanes that read them, and every
# port register stays with its unit.
proc clock_region {unit} {
  switch -glob -- $unit {
    u_lane* - u_tap_bank - u_walk_control { return walk }
    u_carrier_processor { return carrier }
    u_sample_path { return sample }
    u_capture { return capture }
    u_registers - u_reset_synchronizer { return registers }
  }
  utl::error FLW 975 "clock trunk: no clock region for unit $unit"
}

# Find the port registers, and the instances of the upper tree's sinks that serve them
source [file join [file dirname [info script]] port_skew.tcl]
set port_pins {}
dict for {clock pins} [port_skew_registers] {
  if {$clock eq "clk"} {
    set port_pins [dict values $pins]
  }
}
set port_registers [lsort -unique [lmap pin $port_pins {[sta::sta_to_db_inst [sta::Pin_instance $pin]] getName}]]

proc serves_port_register {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_register_clock $iterm]} {
        if {[lsearch -sorted -exact $::port_registers [$load getName]] >= 0} {
          return 1
        }
      } elseif {[serves_port_register $load]} {
        return 1
      }
    }
  }
  return 0
}

# Sort the clk sinks into regions, with the sinks that serve port registers apart
set clock_port [$block findBTerm clk]
set clock_root_net [$clock_port getNet]
set regions {walk sample carrier capture registers}
foreach region $regions {
  set region_sinks($region) {}
  set region_ports($region) {}
  set region_macros($region) {}
}
foreach iterm [$clock_root_net getITerms] {
  lassign [clock_sink $iterm] x y
  set name [[$iterm getInst] getName]
  set unit [expr {[dict exists $clock_unit $name] ? [dict get $clock_unit $name] : [clock_unit_of $name]}]
  set region [clock_region $unit]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend region_macros($region) $iterm
  } elseif {[serves_port_register [$iterm getInst]]} {
    lappend region_ports($region) [clock_sink $iterm]
  } else {
    lappend region_sinks($region) [clock_sink $iterm]
  }
}

# Build one level of clusters over the nodes, each a buffer at its group's centroid
proc clock_cluster_level {prefix nodes span} {
  set next {}
  set index 0
  foreach group [clock_groups $nodes 8 [expr {$span * $::clock_dbu}]] {
    lassign [clock_centroid $group] x y
    set name "${prefix}_$index"
    set net [clock_net $name]
    set buffer [clock_buffer $name [clock_buffer_master $x $y $group] $x $y NULL $net]
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
    }
    lappend next [clock_sink [$buffer findITerm A]]
    incr index
  }
  return $next
}

# Build each region's clusters, level by level
# The first level groups the sinks by 8 within 200 um, and the second groups those
# buffers by 8 within 900 um. Every region gets both levels, so that its registers are
# as deep as any other region's. A region whose second level is still too wide for its
# branch, 8 loads with its macro buffer and its port cluster, gets more levels grouped
# by count alone.
foreach region $regions {
  set nodes $region_sinks($region)
  set reserved [expr {([llength $region_macros($region)] > 0) + ([llength $region_ports($region)] > 0)}]
  set level 1
  while {[llength $nodes] > 0} {
    if {$level > 2 && [llength $nodes] + $reserved <= 8} {
      break
    }
    set span [expr {$level == 1 ? 200 : ($level == 2 ? 900 : 100000)}]
    set nodes [clock_cluster_level "clock_${region}_level$level" $nodes $span]
    incr level
  }
  set tops($region) $nodes
  set region_levels($region) [expr {$level - 1}]
}

# Give the port sinks of each region a cluster tree of their own, as deep as the rest of
# the region, ending in one buffer on the branch. The port registers' arrival can then be
# set apart from the region's, by the buffer's size or its input.
foreach region $regions {
  set nodes $region_ports($region)
  if {[llength $nodes] == 0} {
    continue
  }
  set level 1
  while {$level <= $region_levels($region) || [llength $nodes] > 1} {
    set span [expr {$level == 1 ? 200 : ($level == 2 ? 900 : 100000)}]
    set nodes [clock_cluster_level "clock_${region}_port_level$level" $nodes $span]
    incr level
  }
  set port_top($region) "clock_${region}_port_level[expr {$level - 1}]_0"
  lappend tops($region) {*}$nodes
  puts "clock trunk: $region port registers behind [llength $region_ports($region)] sinks below $port_top($region)"
}

# Place each region's branch point at the centroid of its top buffers and macros
foreach region $regions {
  set points [lmap node $tops($region) {lrange $node 0 1}]
  foreach iterm $region_macros($region) {
    lappend points [lrange [clock_sink $iterm] 0 1]
  }
  if {[llength $points] == 0} {
    set regions [lsearch -all -inline -not -exact $regions $region]
    continue
  }
  set branch_point($region) [clock_centroid $points]
}

# Root buffers just inside the clk pin, one for the branches on each side of the spine
set pin_box [$clock_port getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMin] + 10 * $dbu}]
foreach side {west east} {
  set root_net($side) [clock_net clock_root_$side]
  clock_buffer clock_root_$side sg13g2_buf_16 $root_x $root_y $clock_root_net $root_net($side)
}
foreach region $regions {
  set region_root($region) [expr {[lindex $branch_point($region) 0] < $root_x ? "west" : "east"}]
}

# Build a region's trunk as a chain of equal stages up the spine and along its row
# The spine runs north from the clk pin through the gaps between the tap macros and the
# channel east of the carrier pair. The last stage stands at the branch point.
proc build_trunk {region stages} {
  lassign $::branch_point($region) branch_x branch_y
  set rise [expr {abs($branch_y - $::root_y)}]
  set run [expr {abs($branch_x - $::root_x)}]
  set length [expr {$rise + $run}]
  set input $::root_net($::region_root($region))
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$length * $stage / double($stages)}]
    if {$distance <= $rise} {
      set x $::root_x
      set y [expr {$::root_y + ($branch_y >= $::root_y ? 1 : -1) * $distance}]
    } else {
      set x [expr {$::root_x + ($branch_x >= $::root_x ? 1 : -1) * ($distance - $rise)}]
      set y $branch_y
    }
    if {$stage == $stages} {
      set output $::branch_net($region)
    } else {
      set output [clock_net "clock_${region}_trunk$stage"]
    }
    clock_buffer "clock_${region}_trunk$stage" sg13g2_buf_16 $x $y $input $output
    set input $output
  }
}

proc remove_trunk {region stages} {
  set block [ord::get_db_block]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set inst [$block findInst "clock_${region}_trunk$stage"]
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    incr ::clock_buffers -1
    if {$stage < $stages} {
      odb::dbNet_destroy $net
    }
  }
}

# Give every region the stage count of the longest trunk, 1,000 um a stage
# With 700 um a stage (run r17) every region had three stages. Two stages of up to
# 1,000 um each reach the farthest branch about 0.07 ns sooner on the placement
# estimate. The branch keeps the kit's fanout limit of 8: r18 let it drive 16 and
# failed sign-off's fanout check at the capture branch (10 loads).
set trunk_stages 1
foreach region $regions {
  lassign $branch_point($region) x y
  set length [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
  set trunk_stages [expr {max($trunk_stages, int(ceil($length / 1000.0)))}]
  puts [format "clock trunk: %-10s trunk length %.0f um" $region $length]
}
foreach region $regions {
  set branch_net($region) [clock_net "clock_${region}_branch"]
  set region_stages($region) $trunk_stages
  build_trunk $region $trunk_stages
  foreach node $tops($region) {
    [lindex $node 2] connect $branch_net($region)
  }
}

# Give each macro clock pin a buffer of its own at the pin, behind one buffer for the
# region's macros on the branch net
foreach region $regions {
  set index 0
  if {[llength $region_macros($region)] > 0} {
    lassign [clock_centroid [lmap iterm $region_macros($region) {clock_sink $iterm}]] x y
    set shared_net [clock_net "clock_${region}_macros"]
    set macro_buffer($region) [clock_buffer "clock_${region}_macros" sg13g2_buf_8 $x $y \
      $branch_net($region) $shared_net]
  }
  foreach iterm $region_macros($region) {
    lassign [clock_sink $iterm] x y
    set box [[$iterm getInst] getBBox]
    set y [expr {[[$iterm getInst] getOrient] eq "MX" ? [$box yMax] + 12 * $dbu : [$box yMin] - 12 * $dbu}]
    set macro_net [clock_net "clock_${region}_macro$index"]
    $iterm disconnect
    $iterm connect $macro_net
    clock_buffer "clock_${region}_macro$index" sg13g2_buf_4 $x $y $shared_net $macro_net
    incr index
  }
  set loads [expr {[llength $tops($region)] + ([llength $region_macros($region)] > 0)}]
  puts [format "clock trunk: %-10s %4d sinks, %d cluster levels, %d macros, branch point (%.0f, %.0f) um" \
    $region [llength $region_sinks($region)] $region_levels($region) [llength $region_macros($region)] \
    [expr {[lindex $branch_point($region) 0] / double($dbu)}] [expr {[lindex $branch_point($region) 1] / double($dbu)}]]
  if {$loads > 8} {
    utl::error FLW 972 "clock trunk: the branch of $region drives $loads loads"
  }
}

# Collect the register clock pins below each branch
proc clock_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register_clock $iterm]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[clock_registers [$output getNet]]
        }
      }
    }
  }
  return $pins
}

proc pin_arrival {pin} {
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL" && $path ne ""} {
      return [expr {[$path arrival] * 1e9}]
    }
  }
  utl::error FLW 973 "clock trunk: no clock arrival at [get_full_name $pin]"
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

foreach region $regions {
  set region_registers($region) [clock_registers $branch_net($region)]
}

# Balance the branches at their registers
# A short trunk's stages carry less wire and switch sooner, and a region with fewer
# cluster levels reaches its registers sooner. A region whose registers are early by
# more than half a stage gets that many stages more, on the same route.
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  sta::find_timing
  set latest 0.0
  foreach region $regions {
    set arrival($region) [mean_arrival $region_registers($region)]
    set branch_arrival($region) [pin_arrival [get_pins clock_${region}_trunk$region_stages($region)/X]]
    set root_arrival($region) [pin_arrival [get_pins clock_root_$region_root($region)/X]]
    set latest [expr {max($latest, $arrival($region))}]
  }
  set changed 0
  foreach region $regions {
    set stage_delay [expr {($branch_arrival($region) - $root_arrival($region)) / $region_stages($region)}]
    set extra [expr {int(round(($latest - $arrival($region)) / $stage_delay))}]
    puts [format "clock trunk: round %d %-10s %2d stages, branch %.3f ns, registers %.3f ns" $round $region \
      $region_stages($region) $branch_arrival($region) $arrival($region)]
    if {$extra > 0} {
      remove_trunk $region $region_stages($region)
      incr region_stages($region) $extra
      build_trunk $region $region_stages($region)
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# Bring each region's port registers to the mean arrival of all registers
# The north budget allows 0.3 ns of skew for the port registers, which stand in four
# regions, and sign-off measures each port register from the mean arrival of every
# register of the clock, not of the port registers alone: runs r17 and r18 balanced the
# clusters to the port registers' own mean, 0.2 to 0.26 ns before the registers' mean,
# and failed sign-off's limit of 0.5 ns. Each round moves the port cluster farthest
# from the mean, if it is more than
# 80 ps off, by one step of about 0.1 to 0.2 ns: an early cluster gets one more buffer in
# front of it, and a late one loses such a buffer or else takes its input from one trunk
# stage earlier. The band is half a step, so that no cluster swings across the mean.
set port_input {}
set port_delays {}
foreach region [array names port_top] {
  dict set port_input $region $region_stages($region)
  dict set port_delays $region {}
}
set every_register {}
foreach region $regions {
  lappend every_register {*}$region_registers($region)
}
for {set round 1} {$round <= 8 && [llength $port_pins] > 0} {incr round} {
  estimate_parasitics -placement
  sta::find_timing
  set port_mean [mean_arrival $every_register]
  set worst ""
  set worst_offset 0.0
  foreach region [array names port_top] {
    set pins [lmap pin [clock_registers [[[$block findInst $port_top($region)] findITerm X] getNet]] {
      expr {$pin in $port_pins ? $pin : [continue]}
    }]
    if {[llength $pins] == 0} {
      continue
    }
    set offset [expr {[mean_arrival $pins] - $port_mean}]
    puts [format "clock trunk: round %d %-10s %3d port registers %+.3f ns from the registers' mean" \
      $round $region [llength $pins] $offset]
    if {abs($offset) > abs($worst_offset)} {
      set worst $region
      set worst_offset $offset
    }
  }
  if {$worst eq "" || abs($worst_offset) <= 0.08} {
    break
  }
  set top_input [[$block findInst $port_top($worst)] findITerm A]
  set delays [dict get $port_delays $worst]
  if {$worst_offset < 0} {
    set input_net [$top_input getNet]
    set name "clock_${worst}_port_delay[llength $delays]"
    set delay_net [clock_net $name]
    lassign [clock_sink $top_input] x y
    $top_input disconnect
    $top_input connect $delay_net
    clock_buffer $name sg13g2_buf_2 $x $y $input_net $delay_net
    dict lappend port_delays $worst $name
  } elseif {[llength $delays] > 0} {
    set delay [$block findInst [lindex $delays end]]
    set input_net [[$delay findITerm A] getNet]
    set delay_net [[$delay findITerm X] getNet]
    $top_input disconnect
    $top_input connect $input_net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    incr clock_buffers -1
    dict set port_delays $worst [lrange $delays 0 end-1]
  } elseif {[dict get $port_input $worst] > 1} {
    dict incr port_input $worst -1
    $top_input disconnect
    $top_input connect [[[$block findInst clock_${worst}_trunk[dict get $port_input $worst]] findITerm X] getNet]
  } else {
    break
  }
}

# Take each macro clock from the lowest stage of its trunk that puts it 0.8 ns ahead of
# the mean arrival at the registers
set all_registers {}
foreach region $regions {
  lappend all_registers {*}$region_registers($region)
}
estimate_parasitics -placement
sta::find_timing
set register_mean [mean_arrival $all_registers]
set pending {}
foreach region $regions {
  if {[llength $region_macros($region)] > 0} {
    lappend pending [list $region $region_stages($region)]
  }
}
while {[llength $pending] > 0} {
  estimate_parasitics -placement
  sta::find_timing
  set short {}
  foreach entry $pending {
    lassign $entry region stage
    set lead [tcl::mathfunc::min {*}[lmap iterm $region_macros($region) {
      expr {$register_mean - [pin_arrival [get_pins [[$iterm getInst] getName]/A_CLK]]}
    }]]
    if {$lead >= 0.8 || $stage <= 1} {
      puts [format "clock trunk: %-10s macros clocked %.3f ns or more ahead of the registers' mean, from trunk stage %d of %d" \
        $region $lead $stage $region_stages($region)]
      continue
    }
    incr stage -1
    set input [$macro_buffer($region) findITerm A]
    $input disconnect
    $input connect [[[$block findInst clock_${region}_trunk$stage] findITerm X] getNet]
    lappend short [list $region $stage]
  }
  set pending $short
}
unset_propagated_clock [all_clocks]

foreach iterm [$clock_root_net getITerms] {
  if {![string match clock_root_* [[$iterm getInst] getName]]} {
    utl::error FLW 974 "clock trunk: [[$iterm getInst] getName] is left on the clk port"
  }
}
puts "clock trunk: $clock_buffers clock buffers placed"

# Leave only the hclk tree to the tree builder
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 100 -dont_use_dummy_load -apply_ndr none \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -clk_nets [[[$block findBTerm hclk] getNet] getName]]
