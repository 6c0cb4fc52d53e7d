# Post-route timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Extract a database in a session of its own and read its parasitics at both corners.
# extract_parasitics rewrites the wires that it reads and drops the router's patches,
# so this session never runs it on the database that it writes. The IHP rules are
# nominal, and the capacitance is scaled to the spread of the kit's max and min rule
# sets (1.12 and 0.88), as sign-off does.
proc read_extracted {odb stem} {
  set script $::env(OBJECTS_DIR)/$stem.tcl
  set out [open $script w]
  puts $out "read_db $odb"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $::env(OBJECTS_DIR)/$stem.spef"
  close $out
  puts "eco: extracting $odb"
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
    > $::env(LOG_DIR)/$stem.log 2>@1

  set in [open $::env(OBJECTS_DIR)/$stem.spef]
  set nominal [read $in]
  close $in
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(OBJECTS_DIR)/${stem}_$corner.spef
    set out [open $spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $out
    log_cmd read_spef -corner $corner $spef
  }
}

proc report_figures {when} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s corner: worst setup %s ns, worst hold %s ns, setup tns %s ns" \
      $when $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3]]
  }

  # Count the violators in the reports, because sta::max_fanout_violation_count
  # crashed on this design
  set counts {}
  foreach check {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$check -violators -max_count 1000000
    lappend counts [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
  }
  puts [format "eco: %s: %d slew, %d capacitance and %d fanout violations" $when {*}$counts]

  # The figures that end the repair rounds: worst setup and hold over both corners, and
  # the slew and capacitance violators
  set setup [expr {min([sta::worst_slack_scene [sta::find_scene slow] max],
    [sta::worst_slack_scene [sta::find_scene fast] max])}]
  set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
    [sta::worst_slack_scene [sta::find_scene fast] min])}]
  return [list $setup $hold [lindex $counts 0] [lindex $counts 1]]
}

# Hold each net that has more than the fanout limit of loads only with its antenna diodes
# counted, and return the nets held, so that the caller releases them after
# repair_design. repair_design counts a diode as a load, and sign-off does not. In run
# r21 a bit of tx_tdata, with 4 loads and 6 diodes from the ECO's antenna repair, got a
# new sg13g2_buf_1 in front of all 10 in each round, and three such buffers in series,
# each driving 170 to 210 fF of routed wire, took setup from +0.064 to -0.729 ns.
# Changing the netlist here failed twice in run r22: diodes taken off their nets after
# the estimate stopped repair_design (EST-0104), and diodes removed before it crashed
# the antenna repair later in the round (signal 11 in RepairAntennas::setDiodeLoc).
# dont_touch changes no connection.
proc hold_diode_nets {limit} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          incr diodes
        }
      }
    }
    if {$loads > $limit && $loads - $diodes <= $limit} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "eco: [llength $held] nets over $limit loads only with their antenna diodes held for repair_design"
  return $held
}

# Output capacitance limits of the kit's cells at the slow corner, read from its Liberty,
# since the timer gives no Tcl access to a port's limit
proc output_capacitance_limits {lib} {
  set limits [dict create]
  set in [open $lib]
  set cell ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && ![dict exists $limits $cell]
              && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell $value
    }
  }
  close $in
  if {![dict exists $limits sg13g2_buf_1]} {
    error "eco: no output capacitance limits read from $lib"
  }
  return $limits
}

# Upsize each buffer and inverter whose output load is above (100 - margin)% of its limit,
# within its footprint, to the smallest size that holds the load under that share. In
# route4-lanes4, repair_design with a 20% capacitance margin left two such buf_1 outputs
# at 330 fF against 300 fF (fanout14867 on the capture filter's gate enables, place13662
# across tap0_east), and they were still over at sign-off.
proc upsize_overloaded_drivers {limits margin} {
  set share [expr {1.0 - $margin / 100.0}]
  set scene [sta::find_scene slow]
  set upsized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size]
        || [$inst isDoNotTouch]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || [$output getSigType] eq "CLOCK" || [$output isDoNotTouch]} {
      continue
    }
    set load [[get_nets [$output getName]] capacitance $scene max]
    set limit [expr {[dict get $limits $master] * 1e-12}]
    if {$load <= $share * $limit} {
      continue
    }
    set choice ""
    foreach bigger {2 4 8 16} {
      set candidate ${family}_$bigger
      if {$bigger <= $size || ![dict exists $limits $candidate]} {
        continue
      }
      set choice $candidate
      if {$load <= $share * [dict get $limits $candidate] * 1e-12} {
        break
      }
    }
    if {$choice eq ""} {
      continue
    }
    puts [format "eco: %s %s drives %.1f fF against %.0f fF, now %s" [$inst getName] \
      $master [expr {$load * 1e15}] [expr {$limit * 1e15}] $choice]
    replace_cell [$inst getName] $choice
    incr upsized
  }
  puts "eco: $upsized buffers and inverters upsized for their load"
}

# Put a buffer beside the driver of each net whose slew is still over its limit. The
# repair could neither rebuffer such a net (RSZ-0075, no tree from the global routes) nor
# upsize its driver within its footprint: in run r26 five nets from lane 0's estimate
# logic across the upper tap bank to the correction registers kept 2.56 to 2.95 ns of
# slew through three rounds. The buffer then drives the wire and the gate only its input.
proc buffer_slow_nets {buffer_cell} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 1000000
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [string map {[ \\[ ] \\]} [get_full_name $net]]
    if {$name ni $nets} {
      lappend nets $name
    }
  }
  set buffered 0
  foreach name $nets {
    set db_net [[ord::get_db_block] findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} {
      continue
    }
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[$driver getInst] isDoNotTouch]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer_name "slew_buffer_$::env(ECO_ROUND)_$buffered"
    insert_buffer -buffer_cell $buffer_cell -net $name -buffer_name $buffer_name \
      -net_name ${buffer_name}_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "eco: $buffer_name ($buffer_cell) put behind [[$driver getInst] getName] on $name"
    incr buffered
  }
  puts "eco: $buffered nets over their slew limit buffered at their driver"
}

# Drive the test_mode port's loads from a buffer at its pin
proc buffer_test_mode_port {buffer_cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm test_mode]
  set loads [llength [[$bterm getNet] getITerms]]
  if {$loads < 2} {
    puts "eco: test_mode drives $loads pin, left unbuffered"
    return
  }
  lassign [$bterm getFirstPinLocation] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $buffer_cell -net test_mode -buffer_name test_mode_port_buffer \
    -net_name test_mode_port_buffer_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  puts "eco: [$buffer getName] ($buffer_cell) put at the test_mode pin for $loads loads"
}

# Each pin of a net, with the master, location and orientation of its instance
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc check_clock_nets {when} {
  set changed 0
  foreach {name pins} $::clock_pins {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      puts "eco: clock net $name removed"
      incr changed
      continue
    }
    set now [net_pins $net]
    if {$now ne $pins} {
      set lost [lmap pin $pins {expr {$pin in $now ? [continue] : $pin}}]
      set gained [lmap pin $now {expr {$pin in $pins ? [continue] : $pin}}]
      puts "eco: clock net $name changed, from {$lost} to {$gained}"
      incr changed
    }
  }
  if {$changed} {
    error "eco: $changed clock nets changed $when"
  }
  puts "eco: [expr {[llength $::clock_pins] / 2}] clock nets unchanged $when"
}

# Load the routed database, without the nets that the round before left empty
log_cmd read_db $::env(ECO_INPUT)
source [file join [file dirname [info script]] eco_chains.tcl]
remove_empty_nets
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read the flow constraints once the parasitics are in, so that the port delays count
# from this layout's mean clock arrival. The routed SDC is left unread, because its
# port delays have reference pins, and the timer crashed on them once they were unset.
set round $::env(ECO_ROUND)
puts "eco: repair round $round"
read_extracted $::env(ECO_INPUT) eco_${round}_before
set ::clock_tree_built 1
log_cmd read_sdc $::env(MELITAEA_FLOW_SDC)
report_figures "before round $round"

# Hold the clock trees
# The nets and the buffers between them are dont_touch. Registers and clock gates are
# not, because repair_design stops (RSZ-3006) at a load pin of a dont_touch instance.
# Their masters get dont_use instead, so that none is resized and its clock pin keeps
# its wire. Every instance on a clock net is also locked, because hold repair
# legalizes the whole design and moved the tree's dummy loads.
set clock_pins {}
set held_objects {}
set clocked_masters {}
set locked {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_pins [$net getName] [net_pins $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set clock_wire([$net getName]) [list [$wire length] [$wire count]]
  }
  lappend held_objects $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    if {[$master isSequential]} {
      lappend clocked_masters [$master getName]
      continue
    }
    set data_inputs 0
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {[$pin isInputSignal] && $pin_net ne "NULL" && [$pin_net getSigType] ne "CLOCK"} {
        incr data_inputs
      }
    }
    if {!$data_inputs} {
      lappend held_objects $inst
    }
  }
}
set held_objects [lmap object [lsort -unique $held_objects] {
  if {[$object isDoNotTouch]} continue
  $object setDoNotTouch 1
  set object
}]
set_dont_use [lsort -unique $clocked_masters]
puts "eco: [llength $held_objects] clock nets and buffers held,\
  [lsort -unique $clocked_masters] kept at size"

# Record the placement and the nets
log_cmd remove_fillers
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Repair at both corners
source_step_tcl PRE GLOBAL_ROUTE
log_cmd global_route -start_incremental

# Bring the port registers within the skew limit of their mean clock arrival, on the
# extracted parasitics, and hold the clock nets that changed as they now are. This runs
# inside the incremental global route, so that it routes the changed nets again, and
# before the global-route estimate: moved after the extraction was read back, it left
# the estimator inconsistent (EST-0104 at repair_design). A buffer left with no load is
# removed, so the held and locked objects are found again by name.
source [file join [file dirname [info script]] port_skew.tcl]
set held_names [lmap object $held_objects {
  list [expr {[string match *dbNet* $object] ? "net" : "inst"}] [$object getName]
}]
set locked_names [lmap inst $locked {$inst getName}]
foreach object $held_objects {
  $object setDoNotTouch 0
}
# The trunk variant's structure holds the port registers without moves, and its regions
# are balanced once more on the extraction in the first round. Later rounds take back
# the port flops' cells that came late.
if {$::env(CLOCK_STRUCTURE) eq "trunk"} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  if {$round == 1} {
    set moved_nets [balance_clock_regions]
  } else {
    set moved_nets [clock_balance_take_back]
  }
} else {
  set moved_nets [balance_port_registers 0.3]
}
set held_objects [lmap entry $held_names {
  lassign $entry kind name
  set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  expr {$object eq "NULL" ? [continue] : $object}
}]
set locked [lmap name $locked_names {
  set inst [$block findInst $name]
  expr {$inst eq "NULL" ? [continue] : $inst}
}]
foreach object $held_objects {
  $object setDoNotTouch 1
}
set held_pins {}
foreach {name pins} $clock_pins {
  if {$name ni $moved_nets && [$block findNet $name] ne "NULL"} {
    lappend held_pins $name $pins
  }
}
foreach name $moved_nets {
  set net [$block findNet $name]
  lappend held_pins $name [net_pins $net]
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_objects $net
  }
}
set clock_pins $held_pins

# Estimate the nets that the repair changes from their global routes. Without an
# estimate the resizer falls back to wire load models (EST-0027) and never buffers a
# long wire. The extraction is then read again for every net left as routed. From the
# second round on, the guides that the database holds miss the pins of cells that the
# round before resized (RSZ-0074), so the changed nets are estimated from placement.
# The clock balance's new buffers have no global route either (EST-0005 in run r15), so
# a round with such changes also estimates from placement.
if {$round == 1 && [llength $moved_nets] == 0} {
  log_cmd estimate_parasitics -global_routing
} else {
  log_cmd estimate_parasitics -placement
}
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/eco_${round}_before_$corner.spef
}

# Repair capacitance to 20% under each limit. In route3-lanes4 a fanout buffer on the
# enable of the capture filter's gate copies left this repair under its 300 fF limit and
# read 342.7 fF at sign-off, after the antenna rounds had rerouted its net.
set ::env(CAP_MARGIN) 20
set diode_nets [hold_diode_nets 8]
repair_design_helper
foreach net $diode_nets {
  $net setDoNotTouch 0
}
upsize_overloaded_drivers [output_capacitance_limits \
  $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib] $::env(CAP_MARGIN)
buffer_slow_nets sg13g2_buf_8

# Buffer the test_mode port in the first round. Its net is constant in both modes, so no
# repair sees it, and since the loop words' gates take test_mode alone it reaches three
# gates and an inverter up to 1.2 mm from the pin. Run r30 read 0.64 ns of slew there with
# the case analysis lifted, over the test-mode nets' 0.5 ns.
if {$round == 1} {
  buffer_test_mode_port sg13g2_buf_8
}

# Repair setup to 0.2 ns, because routing the changes took back 0.15 ns in
# route4-lanes4
set ::env(SETUP_SLACK_MARGIN) 0.2
if {[catch {repair_timing_helper -setup} message]} {
  # Run r25's second round stopped here with RSZ-0074, a guide that misses a resized
  # cell's pin, although the changed nets were estimated from placement. The round goes
  # on with the repairs made so far, and the extraction after it judges them.
  puts "eco: setup repair stopped in round $round: $message"
}
if {$::env(CLOCK_STRUCTURE) eq "trunk"} {
  unbuffer_chains
}
repair_timing_helper -hold

# Legalize with the unchanged cells locked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
      && $master_before($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked"
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_clock_nets "after repair"

# Remove the wires of changed nets
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rewired
}
puts "eco: wires removed from $rewired nets"

# Route the changed nets
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_${round}_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args

# Repair antennas, two rounds at most
# Each round routes the whole design again (about 10 minutes here). Whatever is left is
# written out for sign-off's antenna and routing checks to report, rather than stopping
# the build before them.
set antenna_round 0
while {[check_antennas]} {
  if {[incr antenna_round] > 2} {
    utl::warn FLW 941 "eco: antenna violations remain after two rounds"
    break
  }
  puts "eco: antenna round $antenna_round"
  # A diode joins its net, which the repair refuses on a held clock net (ODB-0373 on
  # clock_sample_trunk4_net in run r17), so the hold is lifted for the repair alone. A
  # diode adds only its pin's capacitance and leaves the tree's cells where they are.
  foreach object $held_objects {
    $object setDoNotTouch 0
  }
  repair_antennas
  foreach object $held_objects {
    $object setDoNotTouch 1
  }
  log_cmd detailed_route {*}$route_args
}
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations"
if {$violations > 0} {
  utl::warn FLW 942 "eco: detailed routing left $violations violations"
}

# Fill and connect supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_clock_nets "after routing"

# Count the clock wires that the router moved
set moved 0
foreach {name pins} $clock_pins {
  set wire [[$block findNet $name] getWire]
  if {[info exists clock_wire($name)]
      && ($wire eq "NULL" || $clock_wire($name) ne [list [$wire length] [$wire count]])} {
    incr moved
  }
}
puts "eco: $moved clock nets rerouted by the detailed router"
foreach object $held_objects {
  $object setDoNotTouch 0
}

# Write the result
log_cmd write_db $::env(ECO_OUTPUT)
log_cmd write_sdc -no_timestamp $::env(ECO_OUTPUT_SDC)

# Judge the round on the written database
# The build runs another round from this one while setup, hold, slew, capacitance or,
# in the trunk variant, the port-register skew still misses. In route4-lanes4 a single
# round reached +0.110 ns on its estimates and read -0.037 ns once routed. The skew is
# held 20 ps inside sign-off's goal of 0.3 ns.
read_extracted $::env(ECO_OUTPUT) eco_${round}_after
lassign [report_figures "after round $round"] setup hold slews caps
set skew_met 1
if {$::env(CLOCK_STRUCTURE) eq "trunk"} {
  lassign [clock_balance_port_skew] skew skew_pin skew_mean
  puts [format "eco: after round %s: clk port-register skew %.3f ns at %s, mean %.3f ns" \
    $round $skew $skew_pin $skew_mean]
  set skew_met [expr {$skew <= 0.28}]
}
if {$setup >= 0.005e-9 && $hold >= 0.005e-9 && $slews == 0 && $caps == 0 && $skew_met} {
  set status met
} else {
  set status open
}
puts "eco: round $round $status"
set out [open $::env(ECO_STATUS) w]
puts $out $status
close $out
