# Clock region balance on the routed extraction
#
# The trunk script balances the regions and their port clusters on the placement
# estimate. The first ECO round runs this on the extraction of the routed design.
# First, a region whose registers arrive more than 40 ps before the latest region gets
# its last trunk stage smaller, one size a step, and a step that makes the region more
# than 40 ps late is taken back. A region still more than 120 ps early gets up to two
# more trunk stages in front of its last. Then each port cluster more than 50 ps before
# the mean arrival of all registers, from which sign-off measures the port registers,
# is treated the same way, with sg13g2_buf_2 as the added stage, and each port cluster
# more than 0.1 ns after it loses a delay buffer or gets a larger top buffer. Last, each port flop
# still more than 0.15 ns early gets a cell of its own in front of its clock pin. A
# smaller cell fits where the larger stood, a new cell is placed by the ECO's
# legalizer, and the nets of each changed cell are routed again.

# The flops' clock pins below a net; with skip, none below a cell whose name matches it
proc clock_balance_registers {net {skip ""}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ($skip ne "" && [string match $skip [$inst getName]])} {
      continue
    }
    if {[string match sg13g2_*df* [$master getName]]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins {*}[clock_balance_registers [$output getNet] $skip]
      }
    }
  }
  return $pins
}

proc clock_balance_mean {pins} {
  set arrivals [lmap pin $pins {
    set arrival [port_skew_arrival $pin]
    expr {$arrival eq "" ? [continue] : $arrival}
  }]
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc clock_balance_nets {inst} {
  return [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]]
}

# Make a buffer smaller, one size a step, while the mean arrival of its pins stays more
# than the band before the target; take back a step that lands more than the band after
proc clock_balance_delay {inst pins target band} {
  set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1}
  set changed 0
  while 1 {
    sta::find_timing
    set offset [expr {[clock_balance_mean $pins] - $target}]
    set master [[$inst getMaster] getName]
    if {$offset >= -$band || ![dict exists $smaller $master]} {
      break
    }
    set next [dict get $smaller $master]
    $inst swapMaster [[ord::get_db] findMaster $next]
    sta::find_timing
    set after [expr {[clock_balance_mean $pins] - $target}]
    if {$after > $band} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      puts [format "clock balance: %s kept at %s, %s would put it %+.3f ns off" [$inst getName] $master $next $after]
      break
    }
    puts [format "clock balance: %s from %s to %s, %+.3f to %+.3f ns" [$inst getName] $master $next $offset $after]
    set changed 1
  }
  return $changed
}

# Put up to two buffers in front of a cell whose pins stay more than 120 ps before the
# target, each at the cell's place, and return the nets that changed
proc clock_balance_insert {region kind inst pins target master} {
  set block [ord::get_db_block]
  set changed {}
  for {set extra 0} {$extra < 2} {incr extra} {
    sta::find_timing
    set offset [expr {[clock_balance_mean $pins] - $target}]
    if {$offset >= -0.12} {
      break
    }
    set input [$inst findITerm A]
    set input_net [$input getNet]
    set name "clock_${region}_${kind}_eco$extra"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    $input disconnect
    $input connect $net
    sta::find_timing
    puts [format "clock balance: %s put in front of %s, %+.3f to %+.3f ns" $name [$inst getName] \
      $offset [expr {[clock_balance_mean $pins] - $target}]]
    lappend changed [$input_net getName] [$net getName]
    lappend ::clock_balance_added $buffer
  }
  return $changed
}

# Legalize the added buffers with every other cell held, and hold them there, because
# the ECO checks the clock nets' pins and places after its repair
proc clock_balance_legalize {} {
  if {[llength $::clock_balance_added] == 0} {
    return
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::clock_balance_added} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $::clock_balance_added {
    $inst setPlacementStatus LOCKED
  }
  puts "clock balance: [llength $::clock_balance_added] added or grown buffers legalized"
}

# Bring a port cluster more than 0.1 ns after the target earlier: take out the delay
# buffers that the trunk script put in front of its top buffer, one at a time, or else
# make the top buffer one size larger, while each step brings its mean nearer the
# target. On run r21's routed extraction the carrier cluster, with one delay buffer from
# the trunk script, stood 0.209 ns after the registers' mean. Return the nets that changed.
proc clock_balance_advance {region top pins target} {
  set block [ord::get_db_block]
  set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set changed {}
  while 1 {
    sta::find_timing
    set offset [expr {[clock_balance_mean $pins] - $target}]
    if {$offset <= 0.1} {
      break
    }
    set input [$top findITerm A]
    set input_net [$input getNet]
    set driver [port_skew_driver $input_net]
    if {$driver ne "NULL" && [string match "clock_${region}_port_delay*" [[$driver getInst] getName]]} {
      set delay [$driver getInst]
      set upper_net [[$delay findITerm A] getNet]
      $input disconnect
      $input connect $upper_net
      sta::find_timing
      set after [expr {[clock_balance_mean $pins] - $target}]
      if {abs($after) >= abs($offset)} {
        $input disconnect
        $input connect $input_net
        puts [format "clock balance: %s kept, without it the cluster would be %+.3f ns off" [$delay getName] $after]
        break
      }
      puts [format "clock balance: %s taken out in front of %s, %+.3f to %+.3f ns" [$delay getName] \
        [$top getName] $offset $after]
      lappend ::clock_balance_joined $region
      if {[llength [$input_net getITerms]] == 1} {
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $input_net
      }
      lappend changed [$upper_net getName]
      continue
    }
    set master [[$top getMaster] getName]
    if {![dict exists $larger $master]} {
      break
    }
    set next [dict get $larger $master]
    $top swapMaster [[ord::get_db] findMaster $next]
    sta::find_timing
    set after [expr {[clock_balance_mean $pins] - $target}]
    if {abs($after) >= abs($offset)} {
      $top swapMaster [[ord::get_db] findMaster $master]
      puts [format "clock balance: %s kept at %s, %s would put it %+.3f ns off" [$top getName] $master $next $after]
      break
    }
    puts [format "clock balance: %s from %s to %s, %+.3f to %+.3f ns" [$top getName] $master $next $offset $after]
    lappend changed {*}[clock_balance_nets $top]

    # Legalize the larger buffer with the added ones. In run r29 a top buffer grown to
    # sg13g2_buf_16 in place overlapped a locked neighbour and the ECO's placement check failed.
    $top setPlacementStatus PLACED
    if {$top ni $::clock_balance_added} {
      lappend ::clock_balance_added $top
    }
  }
  return $changed
}

# Give each port flop still more than 0.15 ns before the mean a cell of its own in front
# of its clock pin, the one of a buffer and three delay cells that brings it nearest the
# mean without passing it by more than 0.15 ns. A cluster's mean leaves its ungated
# registers early: they stand below a level buffer, which is faster than the gate above
# the gated ones. In the trial on run r19's routed database, tap_tready, below a level
# buffer with one leaf and one flop, stayed 0.453 ns before the mean after its cluster
# was balanced, and tag_push 0.327 ns. Return the nets that changed.
proc clock_balance_port_flops {port_pins target {skip {}}} {
  set block [ord::get_db_block]
  set masters {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set changed {}
  set index 0
  sta::find_timing
  foreach pin $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set flop [$iterm getInst]
    if {![string match sg13g2_*df* [[$flop getMaster] getName]]} {
      continue
    }
    set arrival [port_skew_arrival $pin]
    if {$arrival eq "" || $pin in $skip} {
      continue
    }
    set offset [expr {$arrival - $target}]
    if {$offset >= -0.15} {
      continue
    }
    set net [$iterm getNet]
    set name "clock_port_flop_eco$index"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters 0]] $name]
    set cell_net [odb::dbNet_create $block "${name}_net"]
    $cell_net setSigType CLOCK
    lassign [$flop getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $cell_net
    $iterm disconnect
    $iterm connect $cell_net
    set best {}
    foreach master $masters {
      $cell swapMaster [[ord::get_db] findMaster $master]
      sta::find_timing
      set after [expr {[port_skew_arrival $pin] - $target}]
      if {$after <= 0.15 && ($best eq {} || abs($after) < abs([lindex $best 1]))} {
        set best [list $master $after]
      }
    }
    if {$best eq {} || abs([lindex $best 1]) > abs($offset) - 0.05} {
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $cell_net
      puts [format "clock balance: %s %+.3f ns from the mean, no cell brings it nearer" [$flop getName] $offset]
      continue
    }
    lassign $best master after
    $cell swapMaster [[ord::get_db] findMaster $master]
    puts [format "clock balance: %s (%s) put in front of %s, %+.3f to %+.3f ns" $name $master \
      [$flop getName] $offset $after]
    lappend changed [$net getName] [$cell_net getName]
    lappend ::clock_balance_added $cell
    incr index
  }
  sta::find_timing
  return $changed
}

# The clock pins of every register below the regions' last trunk stages, from which
# sign-off measures the port registers
proc clock_balance_all_registers {} {
  set last_stage {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_([a-z]+)_trunk([0-9]+)$} [$inst getName] match region stage]} {
      if {![dict exists $last_stage $region] || $stage > [lindex [dict get $last_stage $region] 0]} {
        dict set last_stage $region [list $stage $inst]
      }
    }
  }
  set pins {}
  dict for {region entry} $last_stage {
    lappend pins {*}[clock_balance_registers [[[lindex $entry 1] findITerm X] getNet]]
  }
  return $pins
}

# The skew of the clk port registers, as the largest distance of their clock arrival from
# the mean of all registers, with the register that sets it. Sign-off counts the flops
# only, and not the clock gates whose enables come from a port.
proc clock_balance_port_skew {} {
  sta::find_timing
  set mean [clock_balance_mean [clock_balance_all_registers]]
  set worst 0.0
  set worst_pin ""
  dict for {clock pins} [port_skew_registers] {
    if {$clock ne "clk"} {
      continue
    }
    foreach pin [dict values $pins] {
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if {![string match sg13g2_*df* [$master getName]]} {
        continue
      }
      set arrival [port_skew_arrival $pin]
      if {$arrival ne "" && abs($arrival - $mean) > $worst} {
        set worst [expr {abs($arrival - $mean)}]
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_pin $mean]
}

# Take back the port flops' own cells where their flops now come late
# The first round times each added cell without its wire, and a cluster step that joins
# a pin to a routed net leaves that net timed at its driver, so a flop can land late once
# the round is routed. In run r32 the carrier cluster lost its delay buffer in the first
# round, estimate_tdata[15] then read 0.153 ns early and got a delay cell planned to
# leave it +0.038 ns off, and sign-off read it 0.321 ns after the mean. From the second
# round on, on the extraction of the round before, each flop more than 0.1 ns after the
# mean gets the smaller cell, or none, that brings it nearest the mean. Return the nets
# that changed.
proc clock_balance_take_back {} {
  set block [ord::get_db_block]
  set smaller {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  sta::find_timing
  set target [clock_balance_mean [clock_balance_all_registers]]
  set changed {}
  foreach cell [$block getInsts] {
    if {![string match clock_port_flop_eco* [$cell getName]]} {
      continue
    }
    set input_net [[$cell findITerm A] getNet]
    set cell_net [[$cell findITerm X] getNet]
    set loads [lmap iterm [$cell_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      continue
    }
    set iterm [lindex $loads 0]
    set flop [$iterm getInst]
    set pin [get_pins "[$flop getName]/[[$iterm getMTerm] getName]"]
    set offset [expr {[port_skew_arrival $pin] - $target}]
    if {$offset <= 0.1} {
      continue
    }

    # Try each smaller cell, then none
    set master [[$cell getMaster] getName]
    set best [list $master $offset]
    foreach option [lrange $smaller [expr {[lsearch $smaller $master] + 1}] end] {
      $cell swapMaster [[ord::get_db] findMaster $option]
      sta::find_timing
      set after [expr {[port_skew_arrival $pin] - $target}]
      if {abs($after) < abs([lindex $best 1])} {
        set best [list $option $after]
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $master]
    $iterm disconnect
    $iterm connect $input_net
    sta::find_timing
    set after [expr {[port_skew_arrival $pin] - $target}]
    if {abs($after) < abs([lindex $best 1])} {
      set best [list none $after]
    }
    $iterm disconnect
    $iterm connect $cell_net
    lassign $best choice after
    if {abs($after) > abs($offset) - 0.03} {
      puts [format "clock balance: %s kept in front of %s, %+.3f ns from the mean" [$cell getName] \
        [$flop getName] $offset]
      continue
    }
    if {$choice eq "none"} {
      $iterm disconnect
      $iterm connect $input_net
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $cell_net
      puts [format "clock balance: cell taken out in front of %s, %+.3f to %+.3f ns" [$flop getName] $offset $after]
      lappend changed [$input_net getName]
    } else {
      $cell swapMaster [[ord::get_db] findMaster $choice]
      puts [format "clock balance: %s from %s to %s in front of %s, %+.3f to %+.3f ns" [$cell getName] \
        $master $choice [$flop getName] $offset $after]
      lappend changed [$input_net getName] [$cell_net getName]
    }
  }
  sta::find_timing
  return $changed
}

proc balance_clock_regions {} {
  set block [ord::get_db_block]
  set ::clock_balance_added {}
  set ::clock_balance_joined {}
  sta::find_timing

  # Find each region's last trunk stage and its port cluster's top buffer
  set last_stage {}
  set port_top {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_([a-z]+)_trunk([0-9]+)$} $name match region stage]} {
      if {![dict exists $last_stage $region] || $stage > [lindex [dict get $last_stage $region] 0]} {
        dict set last_stage $region [list $stage $inst]
      }
    } elseif {[regexp {^clock_([a-z]+)_port_level([0-9]+)_0$} $name match region level]} {
      if {![dict exists $port_top $region] || $level > [lindex [dict get $port_top $region] 0]} {
        dict set port_top $region [list $level $inst]
      }
    }
  }
  if {[dict size $last_stage] == 0} {
    utl::error FLW 976 "clock balance: no trunk stages found"
  }

  # Bring the early regions towards the latest
  # A region's arrival is the mean of the registers that take its clock as planned. The
  # 76 stage-4 product registers take it about 0.8 ns late on purpose, behind the delay
  # cells of product_skew.tcl, and counted in they put the carrier region 0.036 ns
  # later (on run r20's first round, carrier was the latest region at 2.063 ns, and
  # every other region was brought up to it, which took the mean insertion over
  # 2.0 ns). The port clusters are still measured from the mean of all registers,
  # as sign-off measures them.
  set changed {}
  set region_pins {}
  set planned_pins {}
  set means {}
  dict for {region entry} $last_stage {
    set net [[[lindex $entry 1] findITerm X] getNet]
    dict set region_pins $region [clock_balance_registers $net]
    set pins [clock_balance_registers $net product_clock_delay_*]
    dict set planned_pins $region $pins
    set mean [clock_balance_mean $pins]
    if {$mean ne ""} {
      dict set means $region $mean
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {region mean} $means {
    puts [format "clock balance: %-10s registers %.3f ns, %.3f ns before the latest region" \
      $region $mean [expr {$latest - $mean}]]
    set stage [lindex [dict get $last_stage $region] 1]
    if {[clock_balance_delay $stage [dict get $planned_pins $region] $latest 0.04]} {
      lappend changed {*}[clock_balance_nets $stage]
    }
    lappend changed {*}[clock_balance_insert $region trunk $stage [dict get $planned_pins $region] \
      $latest sg13g2_buf_16]
  }

  # Then bring the early port clusters towards the mean arrival of all registers
  set port_pins {}
  dict for {clock pins} [port_skew_registers] {
    if {$clock eq "clk"} {
      set port_pins [dict values $pins]
    }
  }
  if {[llength $port_pins] == 0} {
    utl::error FLW 977 "clock balance: no clk port registers found"
  }
  sta::find_timing
  set port_mean [clock_balance_mean [concat {*}[dict values $region_pins]]]
  set joined_pins {}
  dict for {region entry} $port_top {
    set top [lindex $entry 1]
    set pins [lmap pin [clock_balance_registers [[$top findITerm X] getNet]] {
      expr {$pin in $port_pins ? $pin : [continue]}
    }]
    set mean [clock_balance_mean $pins]
    if {$mean eq ""} {
      continue
    }
    puts [format "clock balance: %-10s %3d port registers %+.3f ns from the registers' mean of %.3f ns" \
      $region [llength $pins] [expr {$mean - $port_mean}] $port_mean]
    if {[clock_balance_delay $top $pins $port_mean 0.05]} {
      lappend changed {*}[clock_balance_nets $top]
    }
    lappend changed {*}[clock_balance_insert $region port $top $pins $port_mean sg13g2_buf_2]
    lappend changed {*}[clock_balance_advance $region $top $pins $port_mean]
    if {$region in $::clock_balance_joined} {
      lappend joined_pins {*}$pins
    }
  }

  # Leave the flops of a cluster whose top buffer was joined to a routed net to the next
  # round's take-back, since that net is now timed at its driver. In run r32 the carrier
  # cluster read 0.1 to 0.3 ns early this way, and the cells that its flops got put them
  # up to 0.34 ns late once routed.
  lappend changed {*}[clock_balance_port_flops $port_pins $port_mean $joined_pins]
  clock_balance_legalize
  return [lsort -unique $changed]
}
