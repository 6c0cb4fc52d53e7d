# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set track_pitch 0.48
set pin_pitch [expr {5 * $track_pitch}]
set group_gap [expr {20 * $track_pitch}]

proc macro_span {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
  utl::error FLW 911 "pins: no macro matches $pattern"
}

# Read the pin order, one interface a line
set edges {}
set source [open $::env(PIN_ORDER_FILE)]
while {[gets $source line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] in {north south}} {
    set edge [lindex $line 0]
    dict set layers $edge [lindex $line 1]
    continue
  }
  set group {}
  foreach word $line {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend group "$bus\[$bit\]"
      }
    } else {
      lappend group $word
    }
  }
  dict lappend edges $edge $group
}
close $source

# Check the file against the ports
set listed [concat {*}[dict values $edges]]
set listed [concat {*}$listed]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    utl::error FLW 912 "pins: port [$bterm getName] is missing from the pin order"
  }
}
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 913 "pins: $name in the pin order is no port"
  }
}

# Anchor the interfaces to the macros below them
lassign [macro_span *symbol_i*] symbol_lx symbol_ux
lassign [macro_span *reference*] carrier_lx carrier_ux
lassign [macro_span *tap1_west*] tap_west_lx tap_west_ux
lassign [macro_span *tap1_east*] tap_east_lx tap_east_ux
set carrier_mid [expr {($carrier_lx + $carrier_ux) / 2}]
set column_lx [expr {$carrier_ux + 60.0}]
set column_third [expr {($core_ux - $column_lx) / 3}]
set anchors [dict create \
  symbol_tvalid [expr {($symbol_lx + $symbol_ux) / 2}] \
  carrier_tvalid [expr {($carrier_lx + $carrier_mid) / 2}] \
  estimate_tvalid [expr {($carrier_mid + $carrier_ux) / 2}] \
  tap_tvalid [expr {$column_lx + 0.5 * $column_third}] \
  rx_tvalid [expr {$column_lx + 1.5 * $column_third}] \
  tx_tvalid [expr {$column_lx + 2.5 * $column_third}] \
  ahb_hsel [expr {($core_lx + $tap_west_lx) / 2}] \
  clk [expr {($tap_west_ux + $tap_east_lx) / 2}]]

# Place each interface centred on its anchor, or after the one before it
dict for {edge groups} $edges {
  set layer [dict get $layers $edge]
  set y [expr {$edge eq "north" ? $die_uy - 0.5 : $die_ly + 0.5}]
  set next_x 0.0
  foreach group $groups {
    set first [lindex $group 0]
    if {[dict exists $anchors $first]} {
      set x [expr {[dict get $anchors $first] - ([llength $group] - 1) * $pin_pitch / 2}]
    } else {
      set x [expr {$next_x + $group_gap}]
    }
    set x [expr {ceil($x / $track_pitch) * $track_pitch}]
    foreach name $group {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.24 1.0} \
        -force_to_die_boundary
      set next_x $x
      set x [expr {$x + $pin_pitch}]
    }
    puts [format "pins: %-16s %3d pins on %s, %s" $first [llength $group] $edge $layer]
  }
}
