# SRAM input buffers

# Give every driven SRAM input its own buffer at the pin
# Write data, masks and addresses fan out to up to 48 macro pins across the lane band.
# Routed, those wires gave A_DIN 1.3 ns of slew against the macros' 0.595 ns, which the
# resizer had not seen on the placement estimate. With a buffer at each pin, the wire to
# the pin is short and the long wires end on cell inputs that repair can see. Registers
# fixed at their pins drive theirs directly.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set inserted 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_on_top [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[[$driver getInst] getPlacementStatus] eq "FIRM" && [llength [$net getITerms]] == 2} {
      continue
    }

    # Insert the buffer between the net and the pin
    set pin [[$iterm getMTerm] getName]
    set name "[$macro getName]_[string map {[ _ ] {}} $pin]_buffer"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set pin_net [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net

    # Place it just outside the pin mouth
    lassign [$iterm getAvgXY] found x y
    if {$pins_on_top} {
      set y [expr {[$box yMax] + 14000}]
    } else {
      set y [expr {[$box yMin] - 14000 - [$buffer_master getHeight]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr inserted
  }
}
global_connect
puts "sram buffers: $inserted inputs buffered at their pins"
