===================================================
compact-outline: floorplan trials of release 1.6
===================================================

These trials took release 1.5's RTL, with the version ties, into a die of at
most 2,480,000 um2 and judged each floorplan at placement and global routing,
before any detailed routing. Each ran in a folder of its own (f1 to f8) with
the flow's pinned 6 threads. The clock-stage slack is the flow's own figure
after its repair, on placement parasitics. Overflow is the global router's
total after its 30 extra iterations, with the adjustments of
``flow/global_route.tcl`` at the time (0.4 on Metal2 until f6, 0.3 from f7).

Release 1.5's north edge
========================

The plan kept release 1.5's core width of 2,456.16 um, so that every pin would
keep its place, and took the depth from the die limit: 258 rows, 975.24 um. The
upper tap bank moved from 60 um below ``symbol_q`` to 20 um below
``previous``, which left a lane band of 283.4 um (464.8 um in release 1.5).

f1 placed it with the first version of the scripts. f2 added the spare groups
and the release and test-mode trees. Its clock stage stopped with EST-0104
(``inconsistent parasitics state``), because the tree script changed nets after
the estimate and before ``repair_design``. The trees now come first in the
clock repair script. f2 then reached global routing and overflowed:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          240774         98543           40.93%             0 /  1 / 218
   Metal3          352069        176673           50.18%             3 /  1 / 87
   Metal4          335433         36478           10.87%             1 /  3 / 690
   Metal5          432332         88621           20.50%             3 /  0 / 118
   Total          1360608        400315           29.42%             7 /  5 / 1113
   [ERROR GRT-0116] Global routing finished with congestion.

Of the overflow, 942 lay in tiles over macros, where no vertical track runs:
the tap rows at y 380 to 440 um and 20 to 100 um. Two causes showed in the
placement. The placer had put 50,000 um2 of cells in the 20 um strip below the
lower tap bank, which reaches the lanes only across that bank. And 53 percent
of lane 1 stood north of ``tap0_east``, in the east column, so that 242 nets
crossed the upper bank through its 60 um gap, against 79 in release 1.5.

f3 kept cells out of the strip under the lower bank and widened the upper
bank's gap to 75 um. The gap left only 12 um between ``symbol_q`` and
``tap0_west``, and the grid stopped with PDN-0179 (``Unable to repair all
channels``) until the gap's other side cleared the symbol pair's halo. The
overflow stayed at 1,177, and 63 percent of lane 1 stood north of the bank. f5
kept the channel between the two pairs free of cells and raised placement's
target density to 0.64. The overflow halved to 648, but lane 1 still spilled
(55 percent), so density was not what drove it. Three attempts at release 1.5's
north edge failed, and the outline gave it up.

A 2:1 die
=========

f4 took a 2:1 die of the same area, 2,231.52 x 1,111.32 um, with release 1.5's
stack: ``tap0`` 20 um below ``symbol_q`` and a lane band of 362.8 um. The lanes
stayed under their banks (at most 4 percent of a lane outside the band). It
overflowed by 1,439 nonetheless, now over the symbol pair (x 300 to 500 um):
the channel between the pairs, which carries every net of capture, held 57
percent of cells. f6 kept that channel free of cells and placed at 0.62, and
the overflow fell to 251, nearly all over the upper bank, on the tap bank's
write data, ``rx_data`` and the release trees. The same database routed with
the Metal2 adjustment at 0.3 in place of 0.4 read 169.

f7 moved both banks 60 um west of the east edge, which opens a passage east of
the upper bank, and took 0.3 on Metal2 into the flow. f8 also widened the upper
bank's gap to 90 um. Both routed with no overflow:

.. code-block:: text

   f8  [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          273877        101010           36.88%             0 /  0 /  0
   Metal3          353460        145768           41.24%             0 /  0 /  0
   Metal4          334591         25406            7.59%             0 /  0 /  0
   Metal5          432491         52925           12.24%             0 /  0 /  0
   Total          1394419        325109           23.32%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3195684 um

f8's clock stage ended at +0.48 ns and f7's at +0.30 ns, so the outline takes
f8's 90 um gap.

f8's global routing read -0.34 ns, on the recovery of the ``clk`` domain's
reset. The tree script had taken the placer's buffers off the registers
region's test-enable net, which has only 10 loads, and then built no tree for
it, so its NAND drove 0.20 pF at 1.89 ns of slew into the reset's multiplexer.
Every test-enable net now gets a tree, a root buffer alone for 8 loads or fewer.
The release build carries that fix.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outline
     - Change
     - Lane 1 north of bank 0
     - Clock stage (ns)
     - Overflow
   * - f2
     - north edge, 975.24 um deep
     - spares and trees
     - 53%
     - +0.44
     - 1,113
   * - f3
     - north edge
     - strip under bank 1 blocked, bank gap 75 um
     - 63%
     - +0.11
     - 1,177
   * - f5
     - north edge
     - pair channel blocked, density 0.64, bank gap 60 um
     - 55%
     - +0.42
     - 648
   * - f4
     - 2:1
     - density 0.58, bank gap 90 um
     - 2%
     - +0.40
     - 1,439
   * - f6
     - 2:1
     - pair channel blocked, density 0.62, bank gap 60 um
     - 0%
     - +0.39
     - 251
   * - f7
     - 2:1
     - 60 um east passage, Metal2 at 0.3
     - not read
     - +0.30
     - 0
   * - f8
     - 2:1
     - as f7, bank gap 90 um
     - not read
     - +0.48
     - 0

f1 stopped after placement by design and is not in the table. f7's global
routing was stopped during its repair once f8 had been chosen.

Supply check
============

f2 left the eight version ties without supply connections, because
``global_connect`` skips dont_touch cells and the ties were still held from the
tie fanout repair. The grid script now releases them first, and the supply
check stops the flow on any cell whose supply pin is on no net. On a copy of
f5's grid database with one tie's VDD pin taken off its net, the check stopped
as it should:

.. code-block:: text

   [ERROR FLW-0932] supply: 1 cells with a supply pin on no net, first u_registers.g_version\[0\].u_version.g_low.u_tie

Bench time
==========

The bench runs were profiled outside sign-off on the RTL of release 1.5. Sign-off's
bench check (``--only lock,design,bench``, three threads) took 91 s for the 12
runs, 8.39 M ``clk`` cycles at about 92,000 cycles a second in every run, with
22 s of Verilator build besides. ``perf`` on the workload run put 49 percent of
the time in Verilator's active region, 20 percent in the non-blocking region
and 15 percent in computing triggers. Every ``clock_gate`` holds the kit's
``sg13g2_slgcp_1``, whose model is a latch and an AND, so the 129 gated clocks,
their latches and the flops behind them are evaluated in the active region,
about five times a cycle. A build with ``--prof-cfuncs`` gave the latch and
AND lines 35 percent and the 96 walk assertions of ``mac_lane`` 8.6 percent.

.. list-table::
   :header-rows: 1

   * - Variant (hand builds with sign-off's Verilator line)
     - Workload (s)
     - 12 runs (s)
   * - as checked in
     - 15.5
     - 91.7
   * - without the walk assertions
     - 14.0
     - not run
   * - also one partial-sum gate per lane
     - 13.0
     - 75.6
   * - a flop in place of the kit's latch model (diagnostic)
     - 9.1
     - 54.8

None of these was taken: the first drops a check, the second changes the clock
structure for 16 percent, and the third changes the kit's model. The miss stays
in ``signoff/pending`` with this cause.

Mutant draw
===========

``signoff run --only lock,design,mutants`` on the RTL of release 1.5 caught 26
of 30 in the main draw and 19 of 20 in control logic, and its ``mutants.csv``
equals that of r24's release run. The survivors are 5, 6, 9 and 11 and, in the
control draw, 95. Three of them (5, 6 and 11) are the earlier table's
mutants 6, 7 and 11 under new numbers. Mutants 9 and 95 change what the ports
do, in cases that the locked testbench does not drive, and are answered by the
bound checks ``ready`` and ``loop`` (``tb/handshake_checks.sv``). With both
checks in, ``make mutant-checks`` passed all 12 runs on the design; on copies
of the design with each mutant made by hand, ``ready`` failed the backpressure
run and ``loop`` failed every run. The specification's table now names the
current draw.

Run r25
=======

r25 was a clean clone of b7c5908, the outline of f8 with every test-enable net
given a tree, built by ``make signoff``. The clock stage ended at +0.50 ns and
global routing at +0.01 ns with no overflow. Detailed routing took 35 minutes
and ended with no violations. The post-route ECO then read:

.. code-block:: text

   eco: before round 1, slow corner: worst setup -1.004 ns, worst hold -0.110 ns, setup tns -12.811 ns
   eco: before round 1: 74 slew, 4 capacitance and 10 fanout violations
   eco: after round 1, slow corner: worst setup -1.013 ns, worst hold 0.092 ns, setup tns -12.352 ns
   eco: after round 1: 37 slew, 0 capacitance and 11 fanout violations
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_46603_/Y' and net '_16370_' at grid (1681200, 644400): found route to 1 pins, expected 2

The worst paths ran from the sample path's correction registers to
``tx_tdata``. The placer had put the 48 correction registers south of the upper
tap bank, beside lane 0's estimate register, and the subtract between them and
``tx_tdata`` north of it, so that its nets crossed the bank around
``tap0_east``. One ``sg13g2_o21ai_1`` on that path drove 0.188 pF at 2.79 ns of
slew, and the broadcast to lane 1's operand register, which also crosses the
bank, had an ``sg13g2_o21ai_1`` at 0.246 pF and 3.63 ns. The ECO's rebuffering
failed on these nets (RSZ-0075, ``makeBufferedNet failed``), and its second
round stopped with RSZ-0074.

Three changes followed. The correction registers are fixed in the east column's
lowest rows, east of ``previous``, so that only the estimate register's outputs
cross the bank, with a whole cycle. Repair keeps slew and capacitance 20
percent inside the Liberty limits (``SLEW_MARGIN``, ``CAP_MARGIN``). An ECO
round whose setup repair stops on such a guide goes on with what it has
repaired. r25 was stopped there and was not signed off.

Run r26
=======

r26 is a clean clone of 19040c4 with those changes, built by ``make signoff``
at ``NUM_CORES`` of 8 (the flow at its pinned 6 and 12 threads). During
synthesis it was fast-forwarded to 6de1a76, which changes only
``flow/eco.tcl``. The clock stage ended at +0.45 ns, global routing at -0.02 ns
(TNS -0.03 ns) with no overflow, and detailed routing in 36 minutes with no
violations and 2,412,053 um of wire. The ECO read:

.. code-block:: text

   eco: before round 1, slow corner: worst setup -1.660 ns, worst hold -0.251 ns, setup tns -7.728 ns
   eco: before round 1: 38 slew, 1 capacitance and 6 fanout violations
   eco: after round 1, slow corner: worst setup 0.084 ns, worst hold 0.047 ns, setup tns 0.000 ns
   eco: after round 1: 10 slew, 0 capacitance and 6 fanout violations
   eco: after round 2, slow corner: worst setup 0.176 ns, worst hold 0.076 ns, setup tns 0.000 ns
   eco: after round 3, slow corner: worst setup 0.207 ns, worst hold 0.076 ns, setup tns 0.000 ns
   eco: after round 3: 10 slew, 0 capacitance and 6 fanout violations

Before the first round the worst path ran from the tap bank's
``port_ready_seen`` to the gate of a due slot in the carrier channel, through
an ``sg13g2_a21oi_1`` at 0.137 pF and an ``sg13g2_nor2_1`` at 0.218 pF and 2.76 ns
of slew, whose global routes had gone around ``previous``. The first round's
repair upsized these gates and closed setup. The ten slew violations that
stayed are five nets from lane 0's estimate logic, south of the upper bank, to
the correction registers now fixed north of it:

.. code-block:: text

   Pin                                     Limit     Slew    Slack
   u_sample_path.correction_imag[5]$_DFF_PN0_/D    2.507    2.952   -0.444 (VIOLATED)
   _33755_/Y                               2.507    2.947   -0.440 (VIOLATED)
   u_sample_path.correction_imag[10]$_DFF_PN0_/D    2.507    2.852   -0.345 (VIOLATED)
   u_sample_path.correction_imag[2]$_DFF_PN0_/D    2.507    2.558   -0.051 (VIOLATED)

The repair could not rebuffer them (RSZ-0075, no tree from the global routes)
nor upsize their drivers within the footprint. Each ECO round now puts an
``sg13g2_buf_8`` beside the driver of every net still over its slew limit
(ada3f96). r26's ECO ran again from its routed database with that change, the
clone fast-forwarded to ada3f96, which again changes only ``flow/eco.tcl``.

r26's ECO ran again from ``5_3_fillcell.odb`` with the slew buffers. The
first round buffered four nets and left one, which the second buffered:

.. code-block:: text

   eco: slew_buffer_1_0 (sg13g2_buf_8) put behind _33755_ on u_sample_path.negated_imag\[8\]
   eco: 4 nets over their slew limit buffered at their driver
   eco: after round 1, slow corner: worst setup 0.090 ns, worst hold 0.047 ns, setup tns 0.000 ns
   eco: after round 1: 2 slew, 0 capacitance and 6 fanout violations
   eco: 1 nets over their slew limit buffered at their driver
   eco: after round 2, slow corner: worst setup 0.173 ns, worst hold 0.048 ns, setup tns 0.000 ns
   eco: after round 2, fast corner: worst setup 3.045 ns, worst hold 0.031 ns, setup tns 0.000 ns
   eco: after round 2: 0 slew, 0 capacitance and 6 fanout violations
   eco: round 2 met

The views were then built, and the LEF and functional Liberty committed
(9cf9b9f). The clone was fast-forwarded to that commit, which changes no flow
input, and ``make signoff NUM_CORES=14`` ran on the build in one piece.

That run was stopped before DRC, the goals and the record had ended. A second
``make signoff NUM_CORES=8`` on the same build, with the clone fast-forwarded
to d6cd47d (records only), gave SIGNOFF PASS (30 checks passed; frozen, levels,
faults and record not applicable) and then passed every project check that
``make signoff`` runs: scan shift simulation, clock report (at its 0.5 ns
limit), reset X check, floorplan check, view check, spare check, test-mode
slew, path classes, mutant checks and the self-tests (29 cases as expected):

.. code-block:: text

   SIGNOFF PASS melitaea-compact: 30 passed; not applicable: frozen, levels, faults, record
   signoff: every check passed

Sign-off's figures (``report.json``): setup +0.1726 ns and hold +0.0308 ns
(fast corner), power 51.17 mW with 19.69 mW in the clock network, clock-pin
slew 102.7 ps at typical, port-register skew 0.242 ns, mean ``clk`` arrival
2.134 ns at the slow corner, cell area 892,298 um2 and wire 2,418,200 um. The
IR drop read 0.08 percent on VDD and 0.05 percent on VSS. The mutant draw is
the one named in the specification, with the same five survivors. Before that
run the project's checks were run by hand on the final database:

.. code-block:: text

   spares: 132 groups, 1848 cells, 264 flops, worst distance 127.6 um, mean 57.2 um, 0 missed
   test-mode slew slow: 6 nets, 17 load pins, worst slew 0.192 ns at test_mode_tree0_level1_1/A, limit 0.500, fanout limit 8, 0 misses
   test-mode slew fast: 6 nets, 17 load pins, worst slew 0.148 ns at test_mode_tree0_level1_1/A, limit 0.500, fanout limit 8, 0 misses
   PASS: all 8 chains shift, 8333 flops
   func/slow    clk   insertion delay 1.718 to 3.143 ns, mean 2.149, at 8273 flops
   func/slow    clk   port registers 221, clock arrival 1.808 to 2.368 ns, mean 2.118, largest distance from the flops' mean of 2.149 ns 0.342 ns

The first spare check counted the chain's hold buffers behind two spare flops
as loads on their outputs and failed; the check now follows a flop's output
through such buffers to the next scan input. The clock report's mean insertion
(2.149 ns against 2.0 ns) and its parting (17 of the 20 worst setup paths
inside their region's branch) miss the specification's targets. The three
paths that part at the root run from lane 0's estimate register in the walk
region to the correction registers, which take the sample region's clock. The
clock report's port-register spread of 0.342 ns is not sign-off's figure: the
report counts the clock pins of gates with port-driven enables, which stood
0.23 to 0.34 ns before the mean, and sign-off's port-register skew, which the
specification's target names, read 0.242 ns.

``signoff run -j 4 -D variant=lanes4-compact signoff/melitaea-compact.toml
--release`` then ran on the same build, with the record row of the run before in
the working copy, and passed (31 checks, the record within its 2 percent; frozen,
levels and faults not applicable). Both runs are excerpted in
``route9-r26-signoff.txt``.

Run r27
=======

r27 was the second attempt at the mean insertion and the parting. Its build
folder was a copy of r26's, so that synthesis, floorplan and placement, whose
inputs had not changed, stood as built, and ``make gds`` ran again from the
clock stage with three changes to the clock scripts (e4a3168):

- The cluster levels were sized for 0.10 ns of slew without ``sg13g2_buf_4``,
  whose intrinsic delay at the slow corner is the largest of the four buffers.
  On r26's routed extraction, upsizing the carrier's and the capture's level-2
  buffers to ``sg13g2_buf_8`` had brought their registers 0.09 and 0.05 ns
  sooner, and with the walk region's slowing taken back the mean would have
  been 1.85 to 1.89 ns (a trial in an OpenROAD session, without legalization).
- The sample path's correction gate took lane 0's branch in the walk region.
- The port clusters were balanced with the clock pins of their gates with
  port-driven enables counted, and each such gate still early got a cell of
  its own.

The clock stage's estimate put the latest region at 1.63 ns (1.73 in r26), global
routing ended at +0.06 ns with no overflow, and detailed routing took 27 minutes
with no violations and 2,420,511 um of wire. The ECO closed in two rounds
(setup +0.183 ns, hold +0.061 ns). The clock report read a mean ``clk``
insertion of 1.990 ns, and every register-to-register path among the 20 worst
setup paths parted inside its region's branch (the other two start at input
ports). Sign-off's timing (``--only timing``) read a port-register skew of
0.398 ns: the carrier cluster's delay buffer had been kept because its mean, with
the gates counted, would have gone early, while its output registers stood up to
0.37 ns after the mean.

The ECO's port balance was changed (ff02146) to judge a late cluster by its
latest register, to measure clusters on their flops, and to let a cluster whose
top buffer is already ``sg13g2_buf_16`` take its input from one trunk stage
earlier. A dry run of that balance on r27's extraction before its ECO left every
port register within 0.155 ns of the mean. The ECO ran again from r27's routed
database and closed in two rounds (setup +0.205 ns, hold +0.060 ns), with a mean
insertion of 1.988 ns and again 20 of 20 register paths parting inside their
branch, but sign-off's timing read 0.496 ns of port-register skew, and the
carrier's output registers stood 0.48 ns late:

.. code-block:: text

   clock balance: clock_carrier_port_delay0 taken out in front of clock_carrier_port_level3_0, latest +0.419 to +0.104 ns, earliest -0.343 ns
   clock balance: clock_port_flop_eco1 (sg13g2_dlygate4sd1_1) put in front of u_carrier_processor.u_output_gate.u_gate_group4, -0.291 to -0.069 ns

Timed on the extraction after the first round's routing (an OpenROAD session on
``5_4_eco_1.odb``), ``estimate_tdata[12]`` stood 0.521 ns and that gate 0.273 ns
after the mean. The balance computes each step on the routed extraction that it started from. A
pin that a step joins to a routed net is timed there at the net's driver, with
no wire, and a cell that it adds has no wire until the router places one: on
r27, the carrier's top buffer, joined to the branch net where the delay buffer
had stood, came 0.19 ns later once routed, and each delay cell about 0.1 ns
later after legalization moved it up to 50 um from its gate. The first round's
repair then saw the tap bank's ``port_valid`` launch 0.23 ns later behind its
own cell (setup -0.571 ns after that round, repaired in the second).

r27 was not signed off, and the clock scripts returned to r26's (52e8fc2), so
that this commit rebuilds release 1.6 as r26.

Run r28
=======

r28 was the third attempt. It kept r27's cluster sizing and correction gate,
balanced the port clusters on their flops at the clock stage as r26 did, and ran
r26's ECO balance unchanged (c92a7b2, built in a clone at the same content). Its
build folder was again a copy of r26's, so that ``make gds`` ran from the clock
stage. Global routing ended at +0.08 ns with no overflow, detailed routing with
no violations, and the ECO closed in two rounds (setup +0.205 ns, hold +0.062
ns). The ECO's balance found the walk port cluster 0.214 ns and the carrier
cluster 0.141 ns after the registers' mean, with no step left for the first and
the carrier's delay buffer kept, since without it the cluster would have been
0.175 ns early:

.. code-block:: text

   func/slow    clk   insertion delay 1.729 to 2.793 ns, mean 1.987, at 8273 flops
   func/slow    clk   port registers 221, clock arrival 1.682 to 2.329 ns, mean 2.016, largest distance from the flops' mean of 1.987 ns 0.342 ns

The mean insertion met the target, and the 15 register paths among the 20 worst
setup paths parted inside their branch (the other five start at input ports).
Sign-off's timing (``--only timing``) read setup +0.206 ns, hold +0.062 ns, a
mean clock arrival of 1.966 ns and a port-register skew of 0.366 ns, over the
0.3 ns goal. r28 was not signed off, and the clock script returned to r26's
(ea64243).

The three attempts
==================

.. list-table::
   :header-rows: 1

   * - Run
     - Clock changes
     - Mean ``clk`` insertion (clock report)
     - 20 worst paths inside their branch
     - Port-register skew (sign-off)
   * - r26
     - none (release 1.5's structure at the compact outline)
     - 2.149 ns
     - 17 of 20
     - 0.242 ns
   * - r27
     - cluster levels for 0.10 ns, correction gate on lane 0, ports balanced
       with their gates; then the ECO's port balance by latest register
     - 1.990 ns, then 1.988 ns
     - 18 of 18 register paths, then 20 of 20
     - 0.398 ns, then 0.496 ns
   * - r28
     - cluster levels for 0.10 ns, correction gate on lane 0, ports balanced
       on their flops
     - 1.987 ns
     - 15 of 15 register paths
     - 0.366 ns

Faster cluster levels bring every region about 0.16 ns sooner, and the region
balance brings the mean with them, but the port clusters' latest registers do
not follow: their trees are already ``sg13g2_buf_16`` at the top, the walk
cluster hangs on a branch that the region balance slows, and the ECO has no
step that brings a late register sooner without joining a pin to a routed net,
which its timing sees without the wire (r27). With release 1.5's structure the
mean insertion and the parting stay missed; each layout that met them missed
sign-off's port-register skew goal. Release 1.6 is r26.

Release 1.5 against release 1.6
===============================

The sign-off figures come from sign-off's ``report.json`` of r24 (release 1.5,
whose layout equals r22's) and of r26's ``make signoff``. The band densities are
``scripts/band_density.py`` on each final database, the spare counts the spare
check, the clock figures the project's clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (r24)
     - Release 1.6 (r26)
   * - die
     - 2476.32 x 1251.18 um, 3,098,322 um2
     - 2231.52 x 1111.32 um, 2,479,933 um2
   * - core
     - 2456.16 x 1228.50 um, 3,017,393 um2
     - 2211.36 x 1088.64 um, 2,407,375 um2
   * - start utilization (synthesized cells and macros over the core)
     - 50.3%
     - 62.9%
   * - standard cells in the final database (fill, antenna diodes and
       macros aside; counted on each final database)
     - 41,473
     - 43,440, 1,848 of them spares
   * - final cell area (standard cells, fill aside)
     - 856,502 um2
     - 892,298 um2, about 31,000 of it spares
   * - density: north ports, symbol channel, carrier channel
     - 26.6%, 54.7%, 55.7%
     - 47.3%, 57.8%, 67.5%
   * - density: pair channel, east column, lane band, south margin
     - 39.3%, 39.1%, 48.2%, 10.0%
     - blocked, 60.3%, 67.1%, 35.6%
   * - spare cells
     - none
     - 132 groups, 1,848 cells: 264 ``sg13g2_nand2_1``, 132 each of
       ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_inv_2``,
       ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_mux2_1`` and
       ``sg13g2_tiehi``, 396 ``sg13g2_tielo``, 264 scan flops (9 of them
       at drive 2)
   * - wire length after the ECO
     - 2,442,538 um
     - 2,418,197 um
   * - setup, slow corner
     - +0.051 ns (sign-off)
     - +0.173 ns (sign-off)
   * - hold
     - +0.031 ns (sign-off)
     - +0.031 ns (sign-off)
   * - mean ``clk`` insertion, slow (clock report)
     - 1.948 ns
     - 2.149 ns
   * - port registers from the mean, slow
     - 0.254 ns (sign-off)
     - 0.242 ns (sign-off; 0.342 ns in the clock report, which counts
       the gates with port-driven enables)
   * - mean ``clk`` arrival, slow (sign-off's clock latency)
     - 1.922 ns
     - 2.134 ns
   * - clock-pin slew at typical
     - 95.6 ps
     - 102.7 ps
   * - IR drop, VDD
     - 0.233%
     - 0.08%
   * - power, clock network
     - 48.18 mW, 18.04 mW
     - 51.17 mW, 19.69 mW


By path class, from sign-off's slow-corner timing (``make path-classes``):

.. list-table::
   :header-rows: 1

   * - Class (worst slack in ns, endpoints)
     - release 1.5 (r24)
     - release 1.6 (r26)
   * - reset release to the clock gates' test enables
     - +0.051 (1,276)
     - +4.968 (1,270)
   * - reset release to the registers' asynchronous resets (recovery)
     - +2.779 (6,912)
     - +1.947 (6,912)
   * - walk start to the swap gate
     - +4.221 (2)
     - +1.133 (2)
   * - walk start to ``tap_tready``
     - +1.588 (1)
     - +0.947 (1)
   * - walk enable to the partial-sum gates
     - +2.634 (648)
     - +3.098 (600)
   * - carrier stage-4 products
     - +0.256 (152)
     - +0.189 (152)
   * - lane products
     - +0.218 (512)
     - +0.407 (512)
   * - products to the partial sums
     - +0.466 (92)
     - +0.485 (125)
   * - subtract, ``rx_data`` to ``tx_tdata``
     - +0.499 (24)
     - +1.415 (12)
   * - carrier outputs (``carrier_tready``, ``estimate_tdata``)
     - +0.873 (42)
     - +0.505 (42)
   * - stage-7 alignment to the word buffers
     - +0.591 (312)
     - +0.363 (312)
   * - SRAM read data
     - +1.534 (435)
     - +1.406 (435)
   * - SRAM inputs
     - +1.817 (830)
     - +0.752 (830)
   * - north ports, in and out
     - +0.781 (214)
     - +0.657 (218)
   * - AHB-Lite ports, in and out
     - +7.332 (62)
     - +7.576 (62)
   * - every other register input
     - +0.456 (15,060)
     - +0.173 (15,339)
   * - every other output
     - no endpoint
     - no endpoint


The reset release's class went from +0.051 to +4.968 ns with the planned
trees. The worst register input of r26 holds +0.173 ns (class "every other
register input"), the carrier's stage-4 products +0.189 ns.

Pictures of r26: the layout (``route9_r26.png``), the clock nets
(``route9_r26_clock.png``) and the spare groups (``route9_r26_spares.png``).
The worst setup path is in ``route9-r26-setup.txt``.
