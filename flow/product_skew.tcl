# Useful skew for the detect product registers
#
# The stage-4 product registers capture the longest stage of the carrier processor, the
# read-field select and the multipliers, and launch into stage 5, which only sums two
# products and takes their sign. On the global routes of the product-anchor trial the
# product paths missed by up to 0.66 ns after repair, while the paths from the products
# to stage 5 had 4.3 ns to spare. Each clock net of the product registers gets a delay
# cell and a clock buffer in front of them, which clocks them about 0.8 ns later at the
# slow corner. Hold into the products is then repaired with the rest.

proc delay_product_clocks {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match {u_carrier_processor.stage4_product_*} [$inst getName]]} {
      set clock [$inst findITerm CLK]
      dict lappend groups [[$clock getNet] getName] $clock
    }
  }
  set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set index 0
  set registers 0
  dict for {name clocks} $groups {
    set net [$block findNet $name]
    set x 0
    set y 0
    foreach clock $clocks {
      lassign [$clock getAvgXY] found clock_x clock_y
      set x [expr {$x + $clock_x}]
      set y [expr {$y + $clock_y}]
    }
    set x [expr {$x / [llength $clocks]}]
    set y [expr {$y / [llength $clocks]}]

    set delay [odb::dbInst_create $block $delay_master "product_clock_delay_$index"]
    set buffer [odb::dbInst_create $block $buffer_master "product_clock_buffer_$index"]
    set middle [odb::dbNet_create $block "product_clock_delayed_$index"]
    set leaf [odb::dbNet_create $block "product_clock_$index"]
    $middle setSigType CLOCK
    $leaf setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $middle
    [$buffer findITerm A] connect $middle
    [$buffer findITerm X] connect $leaf
    foreach clock $clocks {
      $clock disconnect
      $clock connect $leaf
      incr registers
    }
    foreach inst [list $delay $buffer] {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
    }
    incr index
  }
  if {$registers != 76} {
    utl::error FLW 961 "product skew: delayed $registers product registers, not 76"
  }
  puts "product skew: $registers product registers on $index clock nets behind a delay cell"
}
