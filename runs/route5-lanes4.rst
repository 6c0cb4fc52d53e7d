=====================================================================
route5-lanes4: fifth pass, post-route ECO in rounds
=====================================================================

This pass runs the RTL and the flow of route4-lanes4 up to the fill database,
and the ECO stage chosen by closure-trials-3: buffers and inverters upsized
for their load, setup repaired to 0.2 ns, and a second round from the routed
result of the first. It ran as ``make signoff`` in a clean clone (c2) of
54b5187 with an empty build folder at ``NUM_CORES=8``.

How the run went
================

``make signoff`` started at 00:35 and ran once, without a stop, to its end.
At 01:50, during detailed routing, the clone was fast-forwarded to 6caa9fa
and then to bc37559. These commits change only the Liberty views in
``views/``, the pending list and run records, none of which is an input of a
flow stage. Sign-off reads the first two, and the views came from clone c1
described below.

A second clean clone (c1) of 1a64c75 had built the same stages up to the fill
database beforehand (``make .../5_3_fillcell.odb``). It was then pulled to
54b5187 and ran ``make views``, so that the views could be committed before
c2 reached sign-off. The stamps of the stages before the ECO did not change
with that pull, so c1 ran none of them again. In the flow's log, the routed
and fill databases of both clones and of route4-lanes4 have the same checksum
(``5_2_route`` 5b16d1af, ``5_3_fillcell`` cf00da6f), and so have the two
clones' databases after the ECO (``6_1_fill`` 393ecdb4). c1's global-route
database differs from c2's as a file; its instances, nets and guides were
compared and are equal. Both ECO stages printed the same figures.
``signoff run --record`` on c1 ended SIGNOFF PASS before c2's run did.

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
     - 8 min
     - as route4-lanes4
   * - clock tree and repair
     - 6 min
     - as route4-lanes4
   * - global routing and repair
     - 20 min
     - setup +0.024 after repair, as route4-lanes4
   * - detailed routing and fill
     - 47 min
     - 0 violations
   * - ECO round 1
     - 28 min
     - 5 port registers moved and 1 buffer removed; 8 buffers upsized for
       their load (``fanout14867`` and ``place13662`` to ``buf_2``); setup
       -0.215 before, +0.040 on the estimates, -0.071 routed; hold -0.069
       before, +0.044 routed; 0 capacitance misses; one antenna round
   * - ECO round 2
     - 27 min
     - 25 buffers inserted, 7 cells resized, 19 hold buffers; setup +0.209 on
       the estimates, +0.061 routed; hold +0.059; one antenna round; 0 router
       violations
   * - final report, GDS and views
     - 10 min
     - 1,814,092 um2 of cells and macros, 60% utilization

The ECO figures are its own extraction of each routed round, slow corner for
setup and the fast corner for hold, in ns. Round 2's equal sign-off's.

Sign-off
========

``signoff run --record`` in c2 ended **SIGNOFF PASS**: 29 checks pass, and
lock, frozen, levels, faults and record have nothing to judge (the clone has no
lock beside it, the configuration freezes nothing, the design is flat, no fault
list is given, and the run wrote its figures to ``runs/signoff.csv``). The only
row left in ``signoff/pending`` is the project's own bench time, which sign-off
does not judge.

.. list-table::
   :header-rows: 1

   * - Check
     - route4-lanes4
     - This pass
   * - setup, func, slow
     - -0.037 ns, 2 endpoints, TNS -0.062 ns
     - +0.061 ns
   * - hold, both modes, worst corner
     - +0.050 ns (fast)
     - +0.059 ns (fast)
   * - clock-pin slew at typical
     - 53.9 ps
     - 53.9 ps, 0 of 8,030 pins over
   * - port-register skew, slow
     - 0.416 ns
     - 0.423 ns (``tx_tvalid`` early); 0.248 ns typical, 0.153 ns fast
   * - capacitance misses, slow
     - 2, 333.9 and 304.6 fF
     - 0; worst 280.6 fF against 300 fF
   * - power, workload
     - 73.9 mW
     - 73.89 mW
   * - static IR drop
     - 0.100%
     - 0.100% (1.2 mV, VSS); 0.063% on VDD
   * - drc, lvs, antenna, routing, gatesim, equiv, crossings
     - pass
     - pass
   * - mutants, coverage
     - 90% and 95%; 100% and 100%
     - 90% (27 of 30) and 95% (19 of 20); 100% and 100%

The worst setup path (``route5-lanes4-setup.txt``) is still the stage-3 slot
select through the read-field multiplexer to a product register, now with
61 ps to spare. ``route5_lanes4.png`` is the routed layout, and
``route5_lanes4_clock.png`` shows the clock nets.

Project checks
==============

``make signoff`` ran each of them after sign-off; its log was read, every one
passed, and it ended with ``signoff: every check passed`` at 04:21.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation
     - pass, 8 chains, 8,030 of 8,030 flops
   * - clock report, both modes and corners
     - pass, port-register skew 0.407 ns (slow) and 0.211 ns (fast) from the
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

The clock report at the slow corner gives a mean ``clk`` insertion delay of
3.13 ns (2.68 to 3.90 ns) at 7,973 flops, and 0.91 ns for ``hclk``. The
launch and capture clocks of the worst setup paths still part at the root
buffer, 0.56 ns from the clock pin.

Release run
===========

``signoff run --release --out build/signoff/release`` ran on clone c1, after
its own ``--record`` run, and ended **SIGNOFF PASS** with 30 checks passed,
the record check included. The build of c1 equals c2's: the flow database
after fill has the same checksum (393ecdb4), the final netlist and the views
are the same files, the SPEF differs only in its date line, and KLayout's
layout comparison finds the two GDS files identical. The record rows that the
two ``--record`` runs wrote are the same.

Release 1.2 is this build at commit bc37559. ``make views`` built the abstract
LEF, the Liberty models of both modes at the slow and fast corners, the
netlists with and without supply pins, the SPEF at both corners, each mode's
SDC, the GDS and the pin-order file. The LEF and the two functional Liberty
models are committed in ``views/``, and sign-off's rebuilt check holds them
equal to the rebuilt ones.

Not run
=======

The lock check reads N/A in a clone, which has no lock beside it.
``signoff run --only lock`` in the main checkout passes. The kit's extra DRC
rules and density were not run, as sign-off notes for a block over 10,000
cells.

A local CI trial (``.ci/run`` in a clean clone of bc37559 with an empty HOME,
at 6 cores, beside this run's sign-off) passed in about 12 minutes: the function
run and ``signoff run --early`` ended SIGNOFF PARTIAL with nothing failed, and
the floorplan check missed nothing.
