=====================================================================
route4-lanes4: fourth pass, carrier datapath north of previous
=====================================================================

This pass runs the RTL of route3-lanes4 and the flow chosen by the trials in
closure-trials-2: the channel between ``previous`` and the upper tap macros
blocked, the 76 detect product registers fixed at the north-east corner of
``previous``, port registers balanced after the tree and in the ECO, 0.5 ns
of setup margin in the repair after the tree, the product registers clocked
later through a delay cell, and a 20% capacitance margin in the ECO's repair.
It ran in a clean clone with an empty build folder at ``NUM_CORES=8``.

How the run went
================

``make signoff`` started in a clean clone of a5dd4e4 at 18:25 and was stopped
three times. No stage input changed before the ECO stage, and no stage before
it ran twice.

#. At 19:03 a watcher script of this pass, written to stop ``make signoff``
   when it reached ``signoff run``, matched a ``signoff run --early`` started
   in the same clone and stopped the top make during detailed routing. The
   ORFS sub-make that ran detailed routing and fill was not stopped and wrote
   ``5_2_route.odb`` and ``5_3_fillcell.odb`` (0 violations). The early run
   was started again on its own and passed.
#. ``make signoff`` was started again at 20:00 and went on with the ECO
   stage, which stopped with EST-0104 (inconsistent parasitics state) at its
   first ``repair_design``: its new port-register step had changed clock nets
   after the extraction had been read back. Commit c7dd7f1 moves the step
   ahead of the estimate; a trial on this pass's fill database then ran
   through ``repair_design`` and the incremental global route. The clone was
   pulled to c7dd7f1, which changes only ``flow/eco.tcl``, and ``make
   signoff`` ran the ECO stage, the final report, the GDS and the views.
#. As planned, the watcher stopped ``make signoff`` when it started ``signoff
   run --record``. ``make views-commit`` copied the rebuilt Liberty models into
   ``views/`` (the abstract was unchanged), commit 489391d took them in, the
   clone was pulled, and ``make signoff`` ran sign-off and the project's
   checks on the unchanged build. ``signoff run --release`` ran beside it on
   the same build, with its own output folder.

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
     - 7 min
     - 267 SRAM data flops and 76 product registers fixed; 129 clock gates, 7
       port-driven, 408 copies; 806 SRAM inputs buffered
   * - clock tree and repair
     - 5 min
     - 19 port registers moved nearer the mean clock arrival and 7 buffers
       left without load removed; 76 product registers behind 17 delay cells;
       setup -4.07 before repair, +0.44 after (0.5 ns margin); hold -0.54
       before, +0.06 after; 628 flops moved to drive 2
   * - global routing and repair
     - 18 min
     - overflow cleared in 10 extra iterations; setup -0.537 before repair,
       +0.024 after; hold -0.068 left at ``u_capture.history[46]``
   * - detailed routing, antenna round and fill
     - 49 min
     - 0 violations
   * - post-route ECO
     - 24 min
     - 5 port registers moved and 1 buffer removed; setup -0.215 to -0.037 ns,
       TNS -0.798 to -0.062 ns; fast hold -0.069 to +0.050 ns; capacitance
       misses 4 to 2, fanout 8 to 1 (with the antenna round's diodes);
       0 router violations
   * - final report, GDS and views
     - 8 min
     - 1,813,466 um2 of cells and macros, 60% utilization

The worst setup path after the ECO is the same stage-3 to stage-4 product
path as in route3-lanes4, now 37 ps short. It starts at the slot select
``stage3_control[11]``, and an ``o21ai_1`` of the read-field multiplexer (the
kit has no stronger ``o21ai``) drives 77 fF with 1.18 ns of slew before the
first buffer. The
product registers are clocked 0.25 ns after the select register here, delay cell
included.

Sign-off
========

``signoff run --record`` on commit 489391d ended SIGNOFF FAIL: 26 checks pass;
clocks fails; slack and electrical are open. The clocks check failed only on
the two rows that ``signoff/pending`` still held from route3-lanes4 for the
clock-pin slew and the port-register skew, under which nothing fails any more;
the rows are removed since.

.. list-table::
   :header-rows: 1

   * - Check
     - route3-lanes4
     - This pass
   * - setup, func, slow
     - -0.506 ns, 12 endpoints, TNS -3.111 ns
     - -0.037 ns, 2 endpoints, TNS -0.062 ns
   * - hold, both modes, worst corner
     - +0.017 ns
     - +0.050 ns (fast)
   * - clock-pin slew at typical
     - 229.8 ps, 5 of 8,030 pins over
     - 53.9 ps, 0 over
   * - port-register skew, slow
     - 0.518 ns
     - 0.416 ns (``tx_tvalid`` early); 0.241 ns typical, 0.154 ns fast
   * - capacitance misses, slow
     - 1, 342.7 fF
     - 2, 333.9 and 304.6 fF
   * - power, workload
     - 74.4 mW (clock 45.8)
     - 73.9 mW (clock 45.2)
   * - static IR drop
     - 0.223%
     - 0.100% (1.2 mV)
   * - drc, lvs, antenna, routing, gatesim, equiv, crossings
     - pass
     - pass
   * - mutants, coverage
     - 90% and 95%; 100% and 100%
     - 90% and 95%; 100% and 100%

The worst setup path (``route4-lanes4-setup.txt``) is described above. The two
capacitance misses are drive-1 buffers: ``fanout14867`` drives the enables of
the five copies of ``u_capture.u_filter_gate`` and two buffers 800 to 1,100 um
east of it, and ``place13662`` drives a capture filter register across
``tap0_east``. On the ECO's own extraction both read 0.33 pF before its
``repair_design``, which ran with a 20% capacitance margin; afterwards
``fanout14867`` still read 0.33 pF and ``place13662`` was under the limit, and
sign-off's extraction puts it at 304.6 fF. Why the repair left ``fanout14867``
as it was was not found: every buffer of the kit shares one footprint, so the
footprint rule did not stop it.

``route4_lanes4.png`` is the routed layout, with the blocked channel south of
``previous`` empty, and ``route4_lanes4_clock.png`` shows the clock nets.

Project checks
==============

``make signoff`` ran each of them after sign-off; its log was read, and every
one passed. ``make signoff`` itself ended with ``signoff: failed: signoff``,
from the sign-off verdict above.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation
     - pass, 8 chains, 8,030 of 8,030 flops
   * - clock report, both modes and corners
     - pass, port-register skew 0.405 ns (slow) and 0.210 ns (fast) from the
       mean of 134 registers; 537 gates, 483 of them with two buffer levels
       below
   * - reset X check
     - pass
   * - floorplan check on the final database
     - pass, 0 missed
   * - view check
     - pass, 0 missed; models and routed design at most 0.49 ps apart
   * - mutant checks
     - pass, 12 runs
   * - self-tests
     - pass, 19 cases as expected

Clock structure
===============

The clock report at the slow corner gives a mean ``clk`` insertion delay of
3.13 ns (2.69 to 3.89 ns) at 7,973 flops, and 0.91 ns for ``hclk``. The
largest gate-to-register delay is 1.370 ns, below copy 2 of
``u_capture.u_history_gate``. The launch and capture clocks of the worst paths
part at the root buffer, 0.56 ns from the clock pin.

Confirming run
==============

With the two stale rows removed (commit 712c427), ``signoff run --only
clocks,slack,electrical --out build/signoff/confirm`` on the same build ended
SIGNOFF PARTIAL: clocks passes (16 of 16 items), and slack and electrical are
open under their pending rows. A whole sign-off run with these rows was not
repeated.

Release run
===========

``signoff run --release --out build/signoff/release`` ran beside the record
run on the same build and ended SIGNOFF FAIL, with 26 checks passed and slack,
clocks, electrical and record failed. Release mode takes no pending rows. Its
record check compared against the row of route3-lanes4 in
``runs/signoff.csv``, since the record run beside it had not yet written the
new one (setup -0.037 against -0.506 ns recorded, wire length 2.614 against
2.668 M um).

Not run
=======

The lock check reads N/A in the clone, which has no lock beside it.
``signoff run --only lock`` in the main checkout, on the same limits file,
passes. The kit's extra DRC rules and density were not run, as sign-off notes
for a block over 10,000 cells.

A local CI trial (``.ci/run`` in a clean clone of 84bd8dd with an empty HOME,
at its default of 7 cores) passed in about 11 minutes: the function run and
``signoff run --early`` ended SIGNOFF PARTIAL with nothing failed, and the
floorplan check missed nothing.
