# Core outline

set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Measure cells and macros as they will stand after buffer removal and scan replacement
set cell_area 0.0
set lane_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set area [master_area $master]
  set twin [$db findMaster "sg13g2_s[string range $name 7 end]"]
  if {[string match sg13g2_df* $name] && $twin ne "NULL"} {
    set area [master_area $twin]
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match u_lane* [$inst getName]]} {
    set lane_area [expr {$lane_area + $area}]
  }
}

# Take the outline frozen with the RTL
# At RTL freeze the netlist held 766,123 um2 of cells after buffer removal and scan
# replacement, and the macros 802,366 um2. At 52% that is 3,016,325 um2, a 2:1 core of
# 2456.16 x 1228.50 um on the site and row grid, long edge north.
set width 2456.16
set height 1228.50
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set measured [expr {($cell_area + $macro_area) / ($width * $height)}]
if {abs($measured - $utilization) > 0.02} {
  utl::error FLW 902 [format "outline: the netlist fills %.1f%% of the frozen core, not %.0f%%" \
    [expr {100.0 * $measured}] [expr {100.0 * $utilization}]]
}

# Check the stack of bands against the outline
set symbol_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set tap_master [$db findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set symbol_width [ord::dbu_to_microns [$symbol_master getWidth]]
set symbol_height [ord::dbu_to_microns [$symbol_master getHeight]]
set tap_height [ord::dbu_to_microns [$tap_master getHeight]]
set port_band 30.0
set symbol_channel 135.0
set pair_channel 60.0
set south_margin 20.0
set east_column 200.0

# Give the lanes a band between the tap banks that they fill to at most 60%
set lane_density 0.60
set tap_span [expr {2 * $symbol_width + $pair_channel}]
set lane_band [expr {$lane_area / ($lane_density * $tap_span)}]
set stack_height [expr {$port_band + 2 * $symbol_height + $symbol_channel + $pair_channel \
  + 2 * $tap_height + $lane_band + $south_margin}]
set stack_width [expr {2 * $symbol_width + 2 * $pair_channel + $east_column}]
if {$height < $stack_height || $width < $stack_width} {
  utl::error FLW 903 [format "outline: the stack needs %.1f x %.1f um" $stack_width $stack_height]
}

# Snap to sites and rows
set site_width 0.48
set row_height 3.78
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 \
  [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

puts [format "outline: cells %.0f um2 (lanes %.0f), macros %.0f um2" $cell_area $lane_area $macro_area]
puts [format "outline: stack needs %.1f x %.1f um, lane band %.1f um" $stack_width $stack_height \
  [expr {$height - $stack_height + $lane_band}]]
puts [format "outline: core %.2f x %.2f um, utilization %.1f%%" $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
