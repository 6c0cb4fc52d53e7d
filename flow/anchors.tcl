# Lane 0 estimate register

# Fix lane 0's estimate register just south of the gap in the upper tap bank
# The register takes the sum of lane 0 and feeds the sample path north of the bank. Left
# free, the placer drew it north and half of lane 0 with it, so that the sum's nets
# crossed tap0_east, which no vertical track crosses. Fixed here, only its outputs pass
# through the gap, with a whole cycle to do it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[string first {u_lane\[0\].u_mac_lane.estimate\[} [$inst getName]] == 0} {
    lappend flops $inst
  }
}
if {[llength $flops] != 48} {
  utl::error FLW 921 "anchors: found [llength $flops] estimate flops of lane 0, not 48"
}

# Find the gap from the tap macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *tap0_west* [$inst getName]]} {
    set gap_west [[$inst getBBox] xMax]
    set bank_bottom [[$inst getBBox] yMin]
  }
  if {[string match *tap0_east* [$inst getName]]} {
    set gap_east [[$inst getBBox] xMin]
  }
}

# Collect the rows below the pin mouth of the bank, every other one
set mouth [expr {12 * $dbu}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $bank_bottom - $mouth && [$box yMin] >= $bank_bottom - $mouth - 80 * $dbu} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -decreasing -index 0 $rows]

# Place six flops to a row, one flop width apart, from the east side of the gap
set site [expr {48 * $dbu / 100}]
set index 0
set row_count 0
foreach entry $rows {
  lassign $entry y row
  if {[incr row_count] % 2 == 0} {
    continue
  }
  set x [expr {$gap_east + 4 * $dbu}]
  set x [expr {$x - ($x % $site)}]
  for {set column 0} {$column < 6 && $index < 48} {incr column} {
    set inst [lindex $flops $index]
    set width [[$inst getMaster] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + 2 * $width}]
    incr index
  }
}
if {$index != 48} {
  utl::error FLW 922 "anchors: placed $index of 48 estimate flops"
}
puts [format "anchors: 48 estimate flops of lane 0 fixed east of x %.2f um, below y %.2f um" \
  [expr {double($gap_east) / $dbu}] [expr {double($bank_bottom - $mouth) / $dbu}]]
