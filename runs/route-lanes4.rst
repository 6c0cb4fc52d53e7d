==============================================
route-lanes4: first pass through the back end
==============================================

The placed design of place-lanes4 was taken through scan stitching, the clock
trees, global and detailed routing. Scan stitching by location gave seven
chains of 1,130 or 1,131 flops on ``clk`` and one of 57 flops on ``hclk``.

Clock trees
===========

The tree builder reads a clock-tree path of 0.80 ns (slow) and 0.35 ns (fast)
on each SRAM's ``A_CLK`` from a run-time copy of the macro's Liberty, so it
clocks the macros ahead of the flops around them. The estimate at the slow
corner is 0.7 to 0.9 ns ahead of the flops' mean latency (review R11). The
macro tree has 132 sinks (8 SRAMs and 124 clock gates) and 169 delay buffers
balance it against the register tree.

.. list-table::
   :header-rows: 1

   * - After the tree
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - before repair
     - -0.47
     - n/a
     - -0.35
   * - after repair at both corners
     - +0.09
     - 0.00
     - +0.06

The first repair after the tree failed because ``scan_enable`` is held
constant by case analysis in the placement SDC, so ``repair_design`` never
buffered its 7,969 loads. The flow SDC frees it after the tree, and
``repair_design`` now runs in the post-tree hook before ``repair_timing``.
The repair added 1,437 buffers on ``scan_enable`` and 756 hold buffers.

Global routing
==============

The first global route, with layer adjustments of 0.65 on Metal2 and 0.5 on
Metal3, was stopped by hand after 20 minutes: four rounds of 30 extra
iterations (GRT-0101) had not removed the overflow. With 0.4 on Metal2 and 0.3
on Metal3 the second run ended with no overflow. A probe with five congestion
iterations had left 688 overflows, all vertical, in the gcells over
``tap0_west``, ``tap0_east`` and ``previous``, where lane 0 nets and the
broadcast cross macros that have no vertical capacity.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - run 1 (0.65, 0.5)
     - not converged, stopped
     - n/a
     - n/a
     - n/a
   * - run 2 (0.4, 0.3), after repair
     - 0
     - -2.17
     - -21.47
     - -0.054

The worst path runs from ``u_walk_control.last_step[0]``, which sits on the
register tree with 4.39 ns of latency behind 14 balancing buffers, to lane 0's
last partial-sum entry. It spends 3.35 ns in one ``sg13g2_xnor2_1`` driving a
net that global routing detoured around ``tap0_east``. The cause is in the
floorplan: lane 0's logic and its control arrive from opposite sides of the
upper tap bank, and timing repair at global route spent its time on hold. For
the next pass, lane 0's cone is to be kept south of ``tap0_east`` by a region
and the driver of the detoured net sized before routing, rather than the
detour repaired after it.

Detailed routing and GDS
========================

Detailed routing was started on this database to reach a first GDS, although
timing was not nearly met, because this pass is to expose every stage. The
router converged in six iterations (16,029 violations after the first, 0
after the sixth, 20.5 minutes). Two rounds of antenna repair (22, then 2
violations, 51 diodes) each ended with 0 routing violations. Fill uses
``sg13g2_fill_1`` to ``_8`` without decap. The GDS is 59.7 MB.

.. image:: route_lanes4.png
   :width: 100%

The flow's finish report, with extracted parasitics at the worst corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, TNS
     - -2.83 ns, -54.57 ns (47 endpoints)
   * - hold WNS, TNS
     - -0.084 ns, -0.46 ns (16 endpoints)
   * - slew, capacitance, fanout violations
     - 89, 26, 15 (8 gated-clock leaf buffers at fanout 16)
   * - utilization
     - 59.4 percent (design area 1,793,121 um2)
   * - static IR drop (flow's own analysis)
     - 4.11 percent and 4.03 percent on the two rails
   * - power
     - 210 mW

The worst setup path is again ``u_walk_control.last_step[0]`` to lane 0, now
to ``estimate[37]``, with a slew of 6.58 ns on lane 0 nets detoured around
``tap0_east``. The IR-drop map shows the worst drop on the Metal1 rails along
the south edge of ``symbol_q``, which the core grid reaches from one end
only, because the core grid has no Metal5 straps (pdngen failed with
PDN-0179 in the channels between macros when they were added).

Sign-off
========

``signoff run signoff/melitaea.toml`` on this result passed lock, design,
size, structure, equiv, crossings, antenna, parasitics, corners, grid, bench,
placement, coverage, exceptions, constrained, sdc, routing, macros, rtl, lvs
and mutants. It missed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup, func, slow corner
     - -3.619 ns, 55 of 17,026 endpoints
   * - hold, func
     - -0.124 ns (slow), -0.057 ns (fast), carrier port registers
   * - hold, shift
     - -2.438 ns on the clk/hclk crossings, which had no bound in shift mode
   * - slew, capacitance
     - 138 pins (worst 7.363 ns), 38 pins (worst 572 fF), the detoured nets
   * - fanout
     - 8 clock buffers with 16 loads
   * - port-register skew
     - 0.545 ns against 0.5, one of 187 registers
   * - clock-pin slew at typical
     - 371 ps against 150, 83 pins below those buffers
   * - gate-level runs on the final netlist
     - every run, because ``scan_out`` carried each chain's last flop

The stitcher now gates ``scan_out`` with ``scan_enable`` and the shift
constraints bound the crossings, but the layout was not rebuilt with either.
The power and ir checks could not run, because the workload fails on the final
netlist for the same ``scan_out`` reason. The run ended before its drc, goals
and record checks, so KLayout DRC has not been judged on this layout.
