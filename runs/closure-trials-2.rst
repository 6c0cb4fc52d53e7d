=====================================================================
closure-trials-2: carrier placement, port-register skew, product skew
=====================================================================

These trials judged the fixes for the misses of route3-lanes4 at the clock
tree and at global routing, each in a clean clone of its commit with its own
build folder, at ``NUM_CORES=8``. They ran the RTL of route3-lanes4. The
fourth pass, route4-lanes4, runs the flow of trial t5.

Cause found on route3-lanes4
============================

The worst setup paths of route3-lanes4 (stage 3 slot select, read-field
multiplexer and product multiplier) read +0.12 ns on the placement estimate of
the tree database and -3.03 ns once the same database was globally routed (a
``global_route`` on ``4_cts.odb`` with the flow's layer settings, func mode,
slow corner). Global placement had put the multipliers and the 76 product
registers in the channel between ``previous`` and ``tap0_west`` and in the
lane band, while their select and read data sit in the carrier channel north of
``previous``. No vertical track crosses a macro, so those nets ran round the
macro's end: an ``o21ai_1`` of the select drove 155 fF and an ``xor2_1`` of the
multiplier 218 fF. The placement estimate does not see such detours.

What each trial changed
=======================

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Change over the one before
   * - t1
     - b48b8e7
     - the channel between ``previous`` and the upper tap macros is a hard
       placement blockage; the ECO repairs capacitance with a 20% margin
   * - t2
     - f7ca107
     - the 76 product registers are fixed in eight rows at the north-east
       corner of ``previous`` (``flow/anchors.tcl``)
   * - t3
     - f7ca107 with the t1 blockage taken out again
     - the anchors alone
   * - t4
     - 08a9d70
     - port flip-flops more than 0.3 ns from the mean clock arrival move to a
       nearby clock net of the same source, after the tree and in the ECO
       (``flow/port_skew.tcl``); the repair after the tree uses 0.5 ns of
       setup margin
   * - t5
     - a5dd4e4
     - each clock net of the product registers gets a delay cell and a clock
       buffer in front of them (``flow/product_skew.tcl``)

Results
=======

"After the tree" is the flow's own report after its repair, on the placement
estimate. "Global routing" is the flow's repair at global routing, before and
after, on the global routes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Where placement put the product registers
     - Setup after the tree
     - Global routing, before and after repair
     - How the trial ended
   * - route3-lanes4
     - south of ``previous`` and in the lane band
     - +0.12
     - -2.933 to -0.710
     - third pass
   * - t1
     - lane band, mean y 480 to 609 um (68 carrier registers in the lane band,
       against 6 in route3-lanes4)
     - not run
     - not run
     - stopped after global placement
   * - t2
     - east column, mean y 884 to 905 um
     - +0.02
     - -0.796 to -0.503 (18 endpoints)
     - stopped in detailed routing to free cores
   * - t3
     - not looked at
     - not run
     - not run
     - stopped in placement, once t2 had shown that the blockage and the
       anchors together kept the carrier datapath north of ``previous``
   * - t4
     - as t2
     - +0.06
     - -0.802 to -0.485 (21 endpoints)
     - stopped in detailed routing once t5 had passed global routing
   * - t5
     - as t2
     - +0.44
     - -0.537 to +0.024
     - went on as route4-lanes4

On t2's global routing database, after repair, the worst endpoints were all
product registers (-0.66 to -0.38 ns in a separate ``global_route`` of the
repaired database) and the paths from the products to the stage-5 detect
registers had 4.31 ns to spare. That is why t5 clocks the products later.

Port-register skew
==================

The project's clock report on t2's tree database, at the slow corner on the
placement estimate, gave 0.763 ns (``rx_valid``, ``rx_tready``, ``tx_tvalid``
and ``estimate_tvalid`` late, behind a wire buffer that the tree builder's net
repair had put 700 um from its loads). With ``balance_port_registers 0.3`` run
on the same database it gave 0.453 ns. On route3-lanes4's routed database,
with its extraction, the ECO step moved ``rx_valid`` from +0.453 ns to about
-0.318 ns from the mean of the port registers; that run stopped after the step
on purpose and routed nothing. Clock gates are left where they are, since
moving one moves all of its registers.

Product skew
============

On t4's tree database, on the placement estimate, the worst product path went
from +0.06 to +0.74 ns with the delay cells in, and the worst stage-5 detect
path from 4.35 to 3.59 ns. The products' scan-in pins then missed hold by up to
0.36 ns before repair; the hold repair after the tree fixes them.

Tried and not kept
==================

Removing rebuffer chains at global routing. route3-lanes4's global routing
database held chains of 22, 28, 3 and 8 ``rebuffer`` cells of drive 1, each
with one load, inside the carrier multiplier. A trial removed the 61 cells on a
fresh global route of that database (WNS -1.29 ns there), which left -3.83 ns;
the repair that followed reached -0.88 ns and built chains of 29 and 15 cells
again. The removal was not put into the flow.

Not run
=======

No trial went past detailed routing. t1 and t3 stopped before the tree.
