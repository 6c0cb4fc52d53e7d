# Output clip flag ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Extract a database in a session of its own and read its parasitics at both corners,
# with the capacitance scaled to the kit's max and min rule sets (1.12 and 0.88) as
# sign-off does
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
    puts [format "eco: %s, %s corner: worst setup %s ns, worst hold %s ns" $when $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3]]
  }
  foreach check {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$check -violators -max_count 1000000
    puts "eco: $when: [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]] $check violations"
  }
}

# Each pin of a net, with the master and location of its instance
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  expr {$loads + [llength [$net getBTerms]]}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Patch commands, called by the generated patch

proc eco_register {name master} {
  # Take the scan twin, as the flow's scan replacement did
  regsub {^sg13g2_dfrbp} $master sg13g2_sdfrbp master
  eco_cell $name $master
  lappend ::eco_registers $name
}

proc eco_cell {name master {anchor ""}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lappend ::eco_cells $name
  set ::anchor($name) $anchor
}

proc eco_place {name references} {
  set ::place_inputs($name) $references
}

proc median {values} {
  set values [lsort -integer $values]
  lindex $values [expr {[llength $values] / 2}]
}

proc eco_net {kind args} {
  switch $kind {
    net {
      set name [lindex $args 0]
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::eco_nets $name
      }
      return $net
    }
    pin {
      lassign $args name pin
      set iterm [[$::block findInst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" && $name in $::eco_registers} {
        # Name a new register's output as synthesis does
        regsub {\$_.*$} $name {} net_name
        set net [eco_net net $net_name]
        $iterm connect $net
      }
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      return $net
    }
    port {
      # Take the port's input buffer, as the flow gives every port one, and give the
      # port one where it had no load before
      lassign $args name index width
      set bterm [$::block findBTerm [expr {$width > 1 ? "$name\[$index\]" : $name}]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: port $name $index has no net"
      }
      set port_net [$bterm getNet]
      foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          return [[$inst findITerm X] getNet]
        }
      }
      if {[llength [$port_net getITerms]]} {
        error "eco: port $name $index drives logic without a buffer"
      }
      set buffer eco_clip_input_[incr ::eco_inputs]
      eco_cell $buffer sg13g2_buf_1
      set box [$bterm getBBox]
      set ::port_place($buffer) [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
      [[$::block findInst $buffer] findITerm A] connect $port_net
      set net [eco_net net ${buffer}_net]
      [[$::block findInst $buffer] findITerm X] connect $net
      return $net
    }
    existing {
      foreach name [lindex $args 0] {
        set net [$::block findNet $name]
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              return $net
            }
          }
        }
      }
      error "eco: none of [lindex $args 0] is driven in the database"
    }
    constant {
      set value [lindex $args 0]
      set name eco_clip_tie_[incr ::eco_ties]
      eco_cell $name [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set net [eco_net net ${name}_net]
      [[$::block findInst $name] findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
      return $net
    }
  }
  error "eco: unknown net reference $kind"
}

proc eco_connect {name pin kind args} {
  set net [eco_net $kind {*}$args]
  if {$kind eq "constant"} {
    set ::anchor(eco_clip_tie_$::eco_ties) $name
  }
  [[$::block findInst $name] findITerm $pin] connect $net
}

proc eco_attach {name pin siblings} {
  lappend ::eco_attachments [list $name $pin $siblings]
}

# Move an endpoint, and the same pin of each copy that the clock tree made of its
# instance, to the new logic
proc eco_reconnect {name pin kind args} {
  set net [eco_net $kind {*}$args]
  set targets [list $name]
  foreach inst [$::block getInsts] {
    if {[string first ${name}_copy [$inst getName]] == 0} {
      lappend targets [$inst getName]
    }
  }
  foreach target $targets {
    set iterm [[$::block findInst $target] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend ::eco_released [$old getName]
      $iterm disconnect
    }
    $iterm connect $net
    lappend ::eco_endpoints $target/$pin
  }
}

# Load the frozen database
set db [ord::get_db]
log_cmd read_db $::env(ECO_START)
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
read_extracted $::env(ECO_START) eco_start

# Record the placement and the nets
foreach inst [$block getInsts] {
  set status_before([$inst getName]) [$inst getPlacementStatus]
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
log_cmd remove_fillers
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
source_step_tcl PRE GLOBAL_ROUTE
log_cmd global_route -start_incremental

# Add the registers and their cones
set eco_registers {}
set eco_cells {}
set eco_nets {}
set eco_attachments {}
set eco_released {}
set eco_endpoints {}
set eco_ties 0
set eco_inputs 0
source $::env(ECO_PATCH)
puts "eco: [llength $eco_cells] cells added, [llength $eco_registers] of them registers"
puts "eco: endpoints moved to the new logic: $eco_endpoints"

# Place each new register at the median of the frozen signals that its cone reads, each at
# its driver or port, which puts it on the side of the macro rows where most of its logic
# is, or else at the mean of the registers of its unit on the same clock net. Place each
# new gate at the register or endpoint that it feeds, so that a cone stays on one side of
# the macro rows and only its inputs cross them. Legalizing then spreads each cluster into
# free sites.
foreach entry $eco_attachments {
  lassign $entry name pin siblings
  if {$pin ne "CLK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach reference $place_inputs($name) {
    if {[lindex $reference 0] eq "port"} {
      lassign $reference kind port_name index width
      set box [[$block findBTerm [expr {$width > 1 ? "$port_name\[$index\]" : $port_name}]] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      continue
    }
    set net [eco_net {*}$reference]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs]} {
    set place($name) [list [median $xs] [median $ys]]
    continue
  }
  set unit [lindex [split $name .] 0]
  foreach sibling $siblings {
    set inst [$block findInst $sibling]
    if {$inst ne "NULL" && [lindex [split $sibling .] 0] eq $unit} {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "eco: no place found for $name"
  }
  set place($name) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
foreach name $eco_cells {
  if {$name in $eco_registers} {
    continue
  }
  set anchor_name $anchor($name)
  if {[info exists port_place($name)]} {
    set place($name) $port_place($name)
  } elseif {[info exists place($anchor_name)]} {
    set place($name) $place($anchor_name)
  } elseif {$anchor_name ne "" && [$block findInst $anchor_name] ne "NULL"} {
    set place($name) [center [$block findInst $anchor_name]]
  } else {
    error "eco: no place found for $name"
  }
}
foreach name $eco_cells {
  set inst [$block findInst $name]
  $inst setLocation {*}$place($name)
  $inst setPlacementStatus PLACED
}

# Connect clock and reset pins to the nearest net of a register that shares them, where
# the net has fewer than 8 loads, the kit's fanout limit
proc attach_nearest {name pin siblings} {
  lassign [center [$::block findInst $name]] x y
  set best ""
  set best_distance 0
  foreach sibling $siblings {
    set inst [$::block findInst $sibling]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [load_count $net] >= 8} {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no net with room for $name/$pin among [llength $siblings] registers"
  }
  [[$::block findInst $name] findITerm $pin] connect $best
  puts [format "eco: %s/%s on %s, %.1f um away" $name $pin [$best getName] \
    [expr {$best_distance / 1000.0}]]
  return $best
}

foreach entry $eco_attachments {
  attach_nearest {*}$entry
}

# Scan input that a net reaches, through buffers and delay cells
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          set found [scan_successor [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# Clock port that reaches a register, through the tree's buffers and gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 64} {incr level} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input {CLK A} {
          set pin [[$iterm getInst] findITerm $input]
          if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            set next [$pin getNet]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "eco: no clock port reaches [$inst getName]"
}

# Trace the chains from the scan_in ports
set chain_count 0
while {[$block findBTerm scan_in\[$chain_count\]] ne "NULL"} {
  set net [[$block findBTerm scan_in\[$chain_count\]] getNet]
  set length 0
  while {[set load [scan_successor $net]] ne ""} {
    set flop [$load getInst]
    set chain_of([$flop getName]) $chain_count
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  set chain_length($chain_count) $length
  set chain_clock($chain_count) [clock_root $flop]
  incr chain_count
}
foreach index [lsort -integer [array names chain_length]] {
  puts "eco: chain $index, $chain_length($index) flops on $chain_clock($index)"
}

# One scan enable tree serves every flop, so any of its nets will do
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$inst getName] ni $eco_registers} {
    lappend scan_flops [$inst getName]
  }
}

# Stitch each new register after the nearest flop of the shortest chain on its clock, so
# that the chains of each clock stay within one flop of each other
foreach entry $eco_attachments {
  lassign $entry name pin siblings
  if {$pin ne "CLK"} {
    continue
  }
  set inst [$block findInst $name]
  set clock [clock_root $inst]
  set shortest ""
  foreach index [array names chain_length] {
    if {$chain_clock($index) eq $clock
        && ($shortest eq "" || $chain_length($index) < $chain_length($shortest))} {
      set shortest $index
    }
  }
  if {$shortest eq ""} {
    error "eco: no chain on $clock for $name"
  }
  lassign [center $inst] x y
  set previous ""
  foreach flop [array names chain_of] {
    if {$chain_of($flop) != $shortest} {
      continue
    }
    set candidate [$block findInst $flop]
    lassign [center $candidate] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$previous eq "" || $distance < $previous_distance} {
      set previous $candidate
      set previous_distance $distance
    }
  }
  incr chain_length($shortest)
  set chain_of($name) $shortest
  set chain_net [[$previous findITerm Q] getNet]
  set successor [scan_successor $chain_net]
  set output [[$inst findITerm Q] getNet]
  if {$successor ne ""} {
    $successor disconnect
    $successor connect $output
    set next [[$successor getInst] getName]
  } else {
    # The sibling ends its chain at a scan_out buffer
    set next ""
    foreach iterm [$chain_net getITerms] {
      if {[$iterm isInputSignal] && [string match scan_out* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $output
        set next [[$iterm getInst] getName]
      }
    }
    if {$next eq ""} {
      error "eco: no scan successor of [$previous getName]"
    }
  }
  [$inst findITerm SCD] connect $chain_net
  puts "eco: $name stitched into chain $shortest between [$previous getName] and $next"
  attach_nearest $name SCE $scan_flops
}

# Remove the logic that no longer drives anything
set removed {}
set work [lsort -unique $eco_released]
while {[llength $work]} {
  set work [lassign $work name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [load_count $net] > 0 || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [$driver isDoNotTouch]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
      lappend work [$input getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells removed: $removed"

# Legalize the new and changed cells into free sites with every frozen cell locked. This
# runs before each repair reads the wires, because the centroids of a cone fall on one
# spot and over macros, and legalizing after the repair moved cells by up to 166 um and
# left gates driving 0.46 pF.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::master_before($name)] && [$inst getPlacementStatus] eq "PLACED"
        && $::master_before($name) eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus $::status_before([$inst getName])
  }
}

legalize

# Hold every instance and net that the change does not touch, so that the repairs below
# change only the new logic and the nets that it changed, with their drivers and loads.
# A held load would stop repair_design (RSZ-3006) when it buffers such a net.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    lappend touched $net
  }
}
set free_insts {}
foreach net $touched {
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend free_insts [[$iterm getInst] getName]
  }
}
set free_insts [lsort -unique $free_insts]
set held 0
foreach inst [$block getInsts] {
  if {[lsearch -sorted -exact $free_insts [$inst getName]] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
    incr held
  }
}
foreach net [$block getNets] {
  if {([lsearch -exact $touched $net] < 0 || [$net getSigType] eq "CLOCK") && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $touched] nets touched, [llength $free_insts] cells free to repair, $held held"

# Read the constraints once the new registers exist, so that the crossing exceptions of
# the status loop also bind their pins. Read before the patch, they left the path from
# status_word[21] to sticky[4] timed as a synchronous transfer (-2.4 ns).
set ::clock_tree_built 1
log_cmd read_sdc $::env(MELITAEA_FLOW_SDC)

# Write the extraction of the start without the touched nets, whose pins it would miss,
# so that they keep their placement estimates while every other net reads as routed
proc write_untouched_spef {corner names} {
  set in [open $::env(OBJECTS_DIR)/eco_start_$corner.spef]
  set text [read $in]
  close $in
  set skipped [dict create]
  foreach {all index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
    if {[dict exists $names [string map {\\ {}} $name]]} {
      dict set skipped "*$index" 1
    }
  }
  set out [open $::env(OBJECTS_DIR)/eco_untouched_$corner.spef w]
  set start [string first "\n*D_NET " $text]
  puts -nonewline $out [string range $text 0 $start]
  set dropped 0
  while {$start >= 0} {
    set end [string first "\n*END" $text $start]
    set block [string range $text [expr {$start + 1}] [expr {$end + 5}]]
    regexp {^\*D_NET (\S+)} $block -> index
    if {[dict exists $skipped $index]} {
      incr dropped
    } else {
      puts $out $block
    }
    set start [string first "\n*D_NET " $text $end]
  }
  close $out
  puts "eco: $dropped touched nets left out of the $corner extraction"
}

proc estimate_untouched {} {
  log_cmd estimate_parasitics -placement
  foreach corner {slow fast} {
    log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/eco_untouched_$corner.spef
  }
}

# Compare names without their escapes, which differ between the database and SPEF
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [string map {\\ {}} [$net getName]] 1
}
foreach corner {slow fast} {
  write_untouched_spef $corner $touched_names
}

# Repair the touched nets on estimates from placement
estimate_untouched
report_figures "after the patch"

# Buffer long wires as well. The cone spans the 700 um between the rx_ registers at the
# north edge and the correction registers above lane 0, and without a length limit a
# gate drove 106 fF across it at 1.7 ns, under every slew and capacitance limit.
log_cmd repair_design -verbose -match_cell_footprint -max_wire_length 400 \
  -slew_margin 20 -cap_margin 20
legalize
estimate_untouched

# Repair setup only where it misses, because release 1.3 has paths at +0.1 ns that
# cross the freed drivers and loads
set ::env(SETUP_SLACK_MARGIN) 0.0
repair_timing_helper -setup
repair_timing_helper -hold
legalize
check_placement -verbose
estimate_untouched
report_figures "after repair"
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Count the moved and resized frozen cells
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    continue
  }
  if {$master_before($name) ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $resized frozen cells resized"

# Remove the wires of the changed nets and route them again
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
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clip.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_clip_drc.rpt -verbose 1]
log_cmd detailed_route {*}$route_args

# Repair antennas, two rounds at most
set antenna_round 0
while {[check_antennas]} {
  if {[incr antenna_round] > 2} {
    utl::warn FLW 951 "eco: antenna violations remain after two rounds"
    break
  }
  puts "eco: antenna round $antenna_round"
  repair_antennas
  log_cmd detailed_route {*}$route_args
}
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations"

# Fill and connect supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the result
log_cmd write_db $::env(ECO_OUTPUT)
read_extracted $::env(ECO_OUTPUT) eco_end
report_figures "after the ECO"
