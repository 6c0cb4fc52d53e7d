=====================================================
route2-lanes4: second pass, frozen RTL to sign-off
=====================================================

This pass runs the frozen RTL through every stage with the fixes that the
first pass called for (route-lanes4). ``make signoff NUM_CORES=7`` ran in a
clean checkout with an empty build folder, from synthesis to GDS, then
``signoff run`` in both modes at every corner and the project's own checks.
The make was started three times. The first start built every stage through
detailed routing and was stopped in the ECO stage to take a newer version of
``flow/eco.tcl``. The second start stopped with GRT-0116 in that version's
incremental global route. The third start, at commit fc5bfe1 with the first
version of the stage (and 1f59e56's ``signoff/pending``, pulled before sign-off
started), ran the ECO stage, the final report, the GDS,
``signoff run`` and the project's checks. Every other stage was kept by its
content stamp. Between the second and the third start, a pull of the scan
stitcher's ``scan_out`` buffer rewrote the placement stamp and restarted
placement. That start was stopped in its second placement step, before it
wrote the placed database, the change was reverted, and the stamp was written
back with the hash of the stitcher that had placed the design.

The main build ran the same inputs stage by stage as a preview, and its
databases matched the clean build's through detailed routing (same slacks,
same congestion report, same ECO starting figures). Figures below are from
the clean build unless a row names the main build.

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

``signoff run signoff/melitaea.toml`` on the clean build: 26 checks pass,
among them drc (0 violations, 77 minutes), lvs, equiv, crossings, antenna,
routing (0 router violations), grid, gatesim (every run on the final netlist),
power, ir, coverage, mutants and goals. The verdict is SIGNOFF FAIL, with
slack, clocks and electrical open under their rows in ``signoff/pending`` and
record failed, because ``runs/signoff.csv`` has no row (the run was made
without ``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, slow corner
     - -0.267 ns, 2 of 17,026 endpoints (0.504 ns in all)
   * - setup, typical and fast; shift mode
     - +2.408 and +3.334 ns; +3.641 ns (slow)
   * - hold, worst of both modes and corners
     - +0.043 ns (fast corner)
   * - port skew
     - 0.240 ns (at most 0.5)
   * - clock-pin slew at typical
     - 219.5 ps at 56 of 7,969 pins (at most 150)
   * - SRAM input slew, output load
     - 10 pins over at slow (worst 1.280 ns at ``tap1_east`` ``A_DIN[2]``);
       7 pins over (worst 99.92 fF at ``previous`` ``A_DOUT[23]``)
   * - port buffers
     - the eight ``scan_out`` ports have no buffer after their gate
   * - power, IR drop
     - 65.9 mW (clock 37.4 mW); 0.113% (1.36 mV)
   * - utilization, wire length
     - 58.7%; 2,555,248 um, 313,852 vias

The worst setup path starts on ``u_carrier_processor.stage4_imag[9]``, a
drive-1 scan flop whose Q carries 149 fF, and runs through about 20 XOR levels
(``route2-lanes4-setup.txt``, from the main build, -0.258 ns there). The
picture above is the clean build's final layout. The ECO
holds every flop at its size so that clock pins keep their wires. The
clock-pin slew sits below the leaf buffer ``clkbuf_5_5_0_u_capture.filter_clk``,
which the tree left at (1018, 918) um, 700 to 830 um from its flops.

Project checks
==============

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation
     - passes, all 8 chains, 7,969 flops
   * - clock report
     - fails at the slow corner in both modes: three clock gates whose enables
       come from ports are clocked 0.547 to 0.795 ns ahead of the port
       registers' mean (limit 0.5 ns); fast corner passes
   * - reset X check, floorplan check
     - pass (0 missed)
   * - self-tests
     - every bad input fails its check; the clock report's good case fails,
       for the skew miss above

A buffer for each ``scan_out`` was written into the stitcher and tried on the
placed database, but held back from this pass because it would have
restarted the run from placement. It is in the stitcher for the next pass.
