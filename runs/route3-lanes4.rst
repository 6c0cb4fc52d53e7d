==============================================================
route3-lanes4: third pass, clock gates per group to sign-off
==============================================================

This pass runs the RTL with the D5 fix and the detect products in stage 4 and
the flow of commit d948a14 (gate copies per flop group, SRAM data registers at
the pins, SRAM input buffers, clock buffers split by place). It ran in a clean
clone with an empty build folder at ``NUM_CORES=8``: ``make gds views`` from
synthesis, then ``make views-commit``, the commit of the rebuilt views
(7e0a3db) and a pull, then sign-off. No stage input changed after the start,
and no stage ran twice. The trial runs that chose these settings are in
closure-trials.

Sign-off was started by ``make -n signoff``, which runs a recipe line holding
``$(MAKE)`` even in a dry run. So ``signoff run --record`` ran in full from the
``signoff`` recipe, while the recursive makes of the project's checks only
printed their commands. Every project check was then run on its own with its
make target or command, and its log read: ``make scan-sim``,
``make clock-report``, ``scripts/check_reset_x.py``,
``scripts/check_floorplan.py`` on the final database, ``make mutant-checks``,
``make views-check`` and ``make selftest``.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis and floorplan
     - 2 min
     - outline unchanged (frozen)
   * - placement
     - 9 min
     - 267 SRAM data flops fixed at their pins; 129 clock gates, 7 port-driven,
       404 copies; 806 SRAM inputs buffered
   * - clock tree and repair
     - 4 min
     - setup -4.43 before repair, +0.12 after; hold -0.24 before, +0.06 after;
       666 flops with output nets over 200 um moved to drive 2
   * - global routing and repair
     - 18 min
     - overflow cleared in 15 extra iterations, 3.51 M um of wire; setup -0.710
       and hold -0.060 after repair
   * - detailed routing
     - 39 min
     - 0 violations
   * - post-route ECO
     - 35 min
     - setup -0.824 to -0.506 ns, TNS -16.3 to -3.1 ns; fast hold -0.064 to
       +0.017 ns; 20 slew, 2 load and 10 fanout misses to 0, 1 and 1
   * - final report and GDS
     - 9 min
     - 1,817,518 um2 of cells and macros, 60% utilization

Timing at sign-off
==================

.. list-table::
   :header-rows: 1

   * - Check
     - route2-lanes4
     - This pass
   * - setup, func, slow
     - -0.267 ns, 2 endpoints
     - -0.506 ns, 12 endpoints, TNS -3.111 ns
   * - hold, both modes, worst corner
     - +0.043 ns
     - +0.017 ns (fast)
   * - SRAM input slew misses
     - 10, worst 1.280 ns
     - 0
   * - SRAM output load misses
     - 7, worst 99.92 fF
     - 0
   * - other load and fanout misses
     - none
     - 2 gate-enable buffers (below)
   * - port-register skew with the gates (project's clock report, slow)
     - 0.795 ns
     - 0.498 ns

The worst path (``route3-lanes4-setup.txt``) runs from the slot select
``stage3_control[11]`` through the read-field multiplexer and the product
multiplier to ``stage4_product_imag_imag[15]``. Three causes add up. The launch
clock is 0.36 ns later than the capture clock, because the tree builder padded
the launch gate's branch with delay buffers. The two clocks part at the root
buffer, so 5 percent OCV applies to about 2.5 ns of each branch. And the
select passes through five ``rebuffer`` cells in series, each driving only the
next, which cost 0.55 ns. The read registers, now fixed at the pins of
``previous``, spread the multiplexer inputs over the width of the macro.

The two electrical misses are enable nets of copied clock gates.
``fanout13673`` (``sg13g2_buf_2``) drives 8 gate enables of ``u_stage2_gate`` and
``u_count_gate`` plus 4 antenna diodes that the ECO's antenna round added after
its repair, so fanout reads 12 against 8. ``fanout13867`` (``sg13g2_buf_1``)
drives the 8 enables of ``u_capture.u_filter_gate`` with 342.7 fF against 300 fF.

Project checks
==============

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation
     - pass, 8 chains, 8,030 of 8,030 flops
   * - clock report, both modes and corners
     - pass, port-register skew 0.498 ns (slow) and 0.297 ns (fast), 533 gates,
       485 of them with two buffer levels below
   * - reset X check
     - pass
   * - floorplan check on the final database
     - pass, 0 missed
   * - mutant checks
     - pass, 12 runs
   * - view check
     - pass, 0 missed; models and routed design at most 0.47 ps apart
   * - self-tests
     - pass, 19 cases as expected (5 good inputs pass, 14 bad inputs fail)

Clock structure
===============

The clock report at the slow corner gives a mean ``clk`` insertion delay of
3.09 ns (2.86 to 3.96 ns) at 7,973 flops, and 0.89 ns for ``hclk``. Of the 533
gates, 17 drive their flops directly, 20 through one buffer (the port-driven
copies) and 496 through two or three levels. The largest gate-to-register delay
is 1.254 ns at the slow corner, below ``u_sample_path.u_correction_gate`` copy 7.
The launch and capture clocks of the five worst paths still part at the root
buffer or at a level-4 branch. ``route3_lanes4_clock.png`` shows the clock
nets.

Failed trial after this pass
============================

An ECO variant removed the 70 ``rebuffer`` cells that drive only another buffer
before its repair. ``remove_buffers`` inside the incremental global route
stopped with GRT-0703 (no segment connects to the pin position), and again with
the wires of the affected nets destroyed first. The stage was left as it is.

Release run
===========

``signoff run --release --out build/signoff/release`` ran on the same build and
ended SIGNOFF FAIL, with 26 checks passed and slack, clocks, electrical and
record failed. The record check failed on the ``melitaea:record`` row of
``signoff/pending`` that the clone still held from route2-lanes4 (nothing
fails under it any more), and the row is removed since.

Not run
=======

The lock check reads N/A in the clone, which has no lock beside it.
``signoff run --only lock`` in the main checkout, on the same limits file,
passes. The kit's extra DRC rules and density were not run, as sign-off notes
for a block over 10,000 cells.
