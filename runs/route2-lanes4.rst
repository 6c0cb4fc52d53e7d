=====================================================
route2-lanes4: second pass, frozen RTL to sign-off
=====================================================

This pass runs the frozen RTL through every stage with the fixes that the
first pass called for (route-lanes4). Two builds used the same inputs up to
the post-route ECO stage: the main build, which ran the flow stage by stage and
then ``signoff run --only drc,gatesim,power,ir,slack,electrical,clocks`` on its
result, and ``make signoff`` in a clean checkout, whose databases matched the
main build's at every stage through detailed routing (same slacks, same
congestion report, same ECO starting figures). The figures below come from
the main build unless a row says otherwise.

Placement
=========

In the first pass, lane 0's estimate register was drawn north towards
``sample_path``, half of lane 0's partial-sum flops followed it into the
channel above ``tap0_east``, and the lane's sum nets then detoured around the
macro. ``flow/anchors.tcl`` now fixes the 48 estimate flops just south of the
gap between the upper tap macros, and a placement blockage covers the channel
above ``tap0_east``. A first try blocked the whole channel above both upper tap
macros. That pushed the carrier datapath under ``symbol_q``, with 1 mm wires in
its deepest path (-2.84 ns placed), so the blockage now stops at the gap.

.. list-table::
   :header-rows: 1

   * - Lane 0 flops north of the upper tap bank
     - First pass
     - This pass
   * - partial-sum entries (1,104)
     - 531
     - 0
   * - estimate register (48)
     - 47
     - 0

Clock trees and global routing
==============================

The split of clock buffers with more than eight loads found none to split on
this tree. Timing repair after the tree took setup from -1.55 to -0.19 ns and
hold from -0.22 to +0.06 ns (placement parasitics, 522 hold buffers).

Global routing had no overflow in its first pass, in 41 s, against a second
run of 20 minutes in the first pass. Metal2 is used to 30.9%, Metal3 to 38.8%,
Metal4 to 4.3% and Metal5 to 7.2%. After the stage's repair, setup at the slow
corner was -0.56 ns (TNS -0.82 ns) and hold held at its margin.

Detailed routing and ECO
========================

Detailed routing converged to 0 violations with no antenna violation in
41 minutes. The new ECO stage (``flow/eco.tcl``) then extracted the routed
design at both corners, repaired it, and routed the changes.

.. list-table::
   :header-rows: 1

   * - Own extraction, flow constraints
     - Before the ECO
     - After the ECO
   * - setup, slow corner
     - -0.930 ns (TNS -1.098 ns)
     - -0.258 ns (TNS -0.464 ns)
   * - hold, slow and fast corner
     - +0.050 and +0.012 ns
     - +0.094 and +0.035 ns
   * - slew, capacitance, fanout misses
     - 32, 8, 8
     - 11, 7, 2
   * - router violations
     - 0
     - 0, after one antenna round

A second version of the stage freed the platform's cell footprints and kept a
10% slew and load margin. Its repair reached -0.017 ns in the resizer's
estimate, but the incremental global route then stopped with GRT-0116, so the
committed stage is the first version.

.. image:: route2_lanes4.png
   :width: 100%

Sign-off
========

``signoff run --only drc,gatesim,power,ir,slack,electrical,clocks`` on the
main build's result:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - passes, 3 of 3 items (50 minutes); the SRAMs are black boxes and
       density was not checked
   * - gatesim
     - every run passes on the final netlist
   * - power
     - 65.9 mW on the workload
   * - ir
     - 0.11% (VDD) and 0.09% (VSS), against 3%
   * - slack
     - hold passes in both modes; setup -0.258 ns on two carrier processor
       endpoints (``stage5_detect_real_negative``, ``stage5_detect_imag_negative``)
   * - electrical
     - fanout passes; 11 SRAM input slews (worst 1.279 ns at
       ``tap1_east`` ``A_DIN[2]``), 7 SRAM output loads (worst 99.9 fF at
       ``previous`` ``A_DOUT[23]``), and no buffer at the eight ``scan_out``
       ports
   * - clocks
     - port skew passes; clock-pin slew at typical is 218.5 ps against 150 ps
       at 56 of 7,969 pins, below a leaf buffer of the capture filter's tree
       that sits 700 to 830 um from its flops

The worst setup path starts on ``u_carrier_processor.stage4_imag[9]``, a
drive-1 scan flop whose Q carries 149 fF, and runs through about 20 XOR levels.
The ECO holds every flop at its size so that clock pins keep their wires.

The rows of ``signoff/pending`` give these figures. A buffer for each
``scan_out`` was written into the stitcher and tried on the placed database,
but held back from this pass because it would have restarted the run from
placement.
