# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through clock gates and buffers to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops in bands of 40 um, west to east and back
proc serpentine {flops dbu} {
  set band [expr {40 * $dbu}]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Put each synchronizer's first stage right before the flop it feeds, so that its
# output reaches only that flop and it never ends a chain
proc keep_stages_together {ordered} {
  foreach first $ordered {
    if {![string match *first_stage* [$first getName]]} {
      continue
    }
    set load NULL
    set net [[$first findITerm Q] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        set load [$iterm getInst]
      }
    }
    set index [lsearch -exact $ordered $first]
    if {$load eq "NULL" || [lsearch -exact $ordered $load] < 0} {
      utl::error FLW 921 "scan: [$first getName] feeds no flop of its own domain"
    }
    set ordered [lreplace $ordered $index $index]
    set target [lsearch -exact $ordered $load]
    set ordered [linsert $ordered $target $first]
  }
  return $ordered
}

# Place a buffer at a port and return it
proc port_buffer {name master bterm} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set core [$block getCoreArea]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Sort the scan flops by clock domain
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    utl::error FLW 922 "scan: [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
}
puts "scan: [llength [dict get $domains clk]] clk flops, [llength [dict get $domains hclk]] hclk flops"

# Give clk seven chains and hclk the last one
set chains {}
set clk_flops [keep_stages_together [serpentine [dict get $domains clk] $dbu]]
set clk_chains 7
set total [llength $clk_flops]
set start 0
for {set index 0} {$index < $clk_chains} {incr index} {
  set end [expr {($index + 1) * $total / $clk_chains}]
  while {[string match *first_stage* [[lindex $clk_flops [expr {$end - 1}]] getName]]} {
    incr end
  }
  lappend chains [lrange $clk_flops $start [expr {$end - 1}]]
  set start $end
}
lappend chains [keep_stages_together [serpentine [dict get $domains hclk] $dbu]]

# Drive every scan enable from one port buffer
set enable_port [$block findBTerm scan_enable]
set enable_buffer [port_buffer scan_enable_buffer sg13g2_buf_4 $enable_port]
[$enable_buffer findITerm A] connect [$enable_port getNet]
set enable_net [odb::dbNet_create $block scan_enable_buffered]
[$enable_buffer findITerm X] connect $enable_net

# Stitch each chain from scan_in through the flops' SCD pins to scan_out
set index 0
foreach chain $chains {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_buffer [port_buffer "scan_in_buffer_$index" sg13g2_buf_2 $in_port]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$in_buffer findITerm X] connect $previous

  foreach inst $chain {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # Replace the RTL's tie on scan_out
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  # Gate scan_out with the scan enable, so that it stays low in functional mode as in the RTL
  # A buffer follows the gate, because sign-off wants a buffer at each port that switches.
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  set out_gate [port_buffer "scan_out_gate_$index" sg13g2_and2_2 $out_port]
  [$out_gate findITerm A] connect $previous
  [$out_gate findITerm B] connect $enable_net
  [$out_gate findITerm X] connect $gated_net
  set out_buffer [port_buffer "scan_out_buffer_$index" sg13g2_buf_4 $out_port]
  [$out_buffer findITerm A] connect $gated_net
  [$out_buffer findITerm X] connect $out_net

  puts [format "scan: chain %d, %4d flops, %s to %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
