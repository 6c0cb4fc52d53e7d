=========================================================
route8-grade125: the 125 MHz grade, runs r17 to r24
=========================================================

Run r17 built the 125 MHz grade from the RTL with the fixes that followed run
r16 (the three-stage reset release of 381dfc4 and the reset copies clocked in
the regions that they serve, 798b20a). Run r18 built the same placement with a
shorter clock trunk, as an attempt at the mean insertion delay, and run r19
builds it with the port register list corrected. Each ran in a clean clone
beside the lock at ``NUM_CORES`` of 6, and ``make signoff`` at 7 (r19 at 13).

How they ran
============

- r17 was cloned at 798b20a and ran ``make gds`` from synthesis. Its first ECO
  round stopped with ODB-0373: the antenna repair put a diode on
  ``clock_sample_trunk4_net``, which the round holds as dont_touch. The hold is
  now lifted for the repair alone (42af31d), and the ECO ran again from the
  routed database; nothing before it was rebuilt. r17 then ran ``make views``,
  the views were committed (8eaf451), and ``make signoff`` ran at that commit
  with nothing rebuilt. It was stopped after 24 of its checks had ended, when r18 and the
  port skew below had shown that r17 would not be the build of the release.
- r18 took r17's synthesis, floorplan and placement (every stage stamp equal)
  and ran from the clock tree on, in a clone of 798b20a whose clock script was
  edited there: stages of up to 1,000 um in place of 700 um, and a branch of
  up to 16 loads in place of 8. That file was committed byte for byte as
  feabb91 after the run. It was restarted at the start of its ECO to take
  42af31d. It then ran ``make
  views`` (9b58572) and ``make signoff`` with nothing rebuilt.
- A probe of the clock script alone on r17's placement (the tree and its
  balance on the placement estimate, no routing) read the regions' registers
  at 1.77 to 1.79 ns with clusters of 16 in place of 8 (every region kept three
  cluster levels, because the 200 and 900 um spans, not the count, set the
  groups), and at 1.74 to 1.77 ns with the shorter trunk, against 1.82 to
  1.83 ns in r17. r18 took the shorter trunk and the wider branch.
- r19 took the same placement again, with the branch back at 8 loads (5d62ef6)
  and the port register list of 2cd3673, ran ``make gds``, ``make views``
  (61faa80) and ``make signoff`` at 13 cores with nothing rebuilt.

r17
===

The ECO met its targets in its second round (setup +0.047 ns, hold +0.062 ns on
its own extraction). Its first round's balance on the routed extraction read
the capture region latest at 2.186 ns and walk 0.336 ns early, and made walk's
and registers' last trunk stages two sizes smaller; the sample region's one
size smaller.

``make signoff`` ran these checks before it was stopped: lock, rebuilt, design,
size, structure, placement, antenna, bench, equiv, crossings, parasitics,
electrical, corners, slack, grid, exceptions, constrained, sdc, coverage,
routing, lvs, macros and power passed, and clocks failed. drc, gatesim, rtl,
mutants, ir, goals and record had not finished and are not recorded. The
crossing check, which failed in r16, passed with 9 of 9 items.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 708 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.62633 ns (at most 0.5),
           u_lane[2].u_mac_lane.first_entry[22]$_DFF_PN0_/CLK at 1.428, mean 2.054;
           2 of 184 port registers over

Sign-off's timing on r17's extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func
     - slow
     - +0.048
     - +0.147
   * - func
     - typical
     - +2.148
     - +0.100
   * - func
     - fast
     - +3.030
     - +0.062
   * - shift
     - slow
     - +2.581
     - +0.147
   * - shift
     - fast
     - +5.951
     - +0.062

The project's clock report on r17 (func, slow corner, run on its own): mean
``clk`` insertion 2.083 ns (1.444 to 2.884 ns at 8,011 flops), and each of the
20 worst setup paths parts at a trunk stage or cluster of its own region, none
at the root (15 of 20 in r16, where the reset copies took their clock in the
registers region).

Why the port-register skew failed
=================================

The register that sign-off named, ``u_lane[2].u_mac_lane.first_entry[22]``,
is the first flop of scan chain 3, so ``scan_in[3]`` makes it a port register.
It is in the walk port cluster. Sign-off's 184 port registers averaged
2.054 ns, while the flow's port clusters had been balanced to a mean of
1.843 ns. The difference is the list itself. On r18's final database, sign-off's
port registers of ``clk`` (from its own timing audit) were 217, and the flow's
``port_skew_registers`` found 146 of them: it missed the 71 registers that
drive outputs (``tx_tdata``, ``symbol_tdata``, ``symbol_tlast``,
``estimate_tdata``, ``estimate_tlast`` and ``tap_tready``). For a path to an
output it read the first of the path's pins, which is the output port itself,
because the pins run from the end back to the clock port, and so it never
added a register. Those 71 registers sat at their regions' arrival, about
2.0 ns, while the port clusters sat about 0.2 to 0.6 ns before it. The clock
report had the same fault. Both now take the launching register's clock pin
(2cd3673), and on r18's database the corrected list equals sign-off's 217.

r18
===

The ECO met its targets in its second round (setup +0.056 ns, hold +0.075 ns
on its own extraction), with two fanout violations left that the round's
status did not count. Its first round read carrier latest at 2.064 ns and walk
0.295 ns early.

The project's clock report (func, slow corner): mean ``clk`` insertion
1.997 ns (1.356 to 2.768 ns at 8,011 flops), within the specification's
2.0 ns, and each of the 20 worst setup paths parts inside its region. With
the corrected list the report reads 217 port registers within 0.361 ns of
their mean; the report before the correction read 146 within 0.273 ns.

Sign-off (``make signoff``) failed its electrical check on the capture branch:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 384 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_capture_trunk2/X 10 (at most 8)

``make signoff`` on r18 ended **SIGNOFF FAIL** with 27 checks passed (among
them drc, lvs, antenna, equiv, rtl, gatesim, crossings, slack, power, ir,
coverage, mutants and rebuilt), electrical and clocks failed and goals open.
Its figures: setup +0.056 ns and hold +0.041 ns, power at the workload
47.95 mW, of which the clock network 17.80 mW, clock-pin slew at typical
97.6 ps, static IR drop 0.112%, 28,061 logic cells and 41,586 placed cells,
utilization 55.0%. The worst setup path is in ``route8-grade125-r18-setup.txt``;
``route8_r18.png`` is the routed layout and ``route8_r18_clock.png`` its clock
nets.

The kit's fanout limit is 8, which the first version of the script had held
for this reason; the branch of 16 loads let ``capture`` drop its third cluster
level, and that level is where most of r18's gain in insertion came from. The
branch limit is back at 8 (5d62ef6). r18 also failed the port-register skew,
as r17 did (0.625 ns, at most 0.5), for the reason above.

Sign-off's port-register skew is measured from the mean of all registers
==========================================================================

Sign-off's figure ``clock_arrival_clk`` on r18 is 1.9745 ns, and the mean in
its port-skew failure is 1.975 ns: it measures each port register from the mean
clock arrival of every register of the clock, not from the port registers'
own mean (1.736 ns on r18). The flow's port clusters had been balanced to the
port registers' own mean, which stands before the registers' mean because a
port cluster's tree is lighter than its region's. The clock report did the
same and passed r18 at 0.361 ns. The trunk script, the ECO's balance and the
clock report now take the mean of all registers (158be47); on r18's database
the clock report then reads 0.622 ns with the same two registers over 0.5 ns
as sign-off, and fails.

r19
===

r19 ran from r18's placement with branches of 8 loads (5d62ef6) and the port
register list of 2cd3673, but with the port clusters still balanced to the port
registers' own mean. The ECO met its targets in its second round (setup
+0.136 ns, hold +0.062 ns on its own extraction). Its first round read carrier
latest at 2.063 ns, made walk's last trunk stage one size smaller and put one
stage in front of it, and made the walk port cluster's top buffer one size
smaller (from -0.217 to -0.038 ns against the port registers' mean of
1.837 ns).

``make signoff`` ran at 61faa80 (r19's views) with nothing rebuilt and ended
**SIGNOFF FAIL** with 28 checks passed (among them drc, lvs, antenna, equiv,
rtl, gatesim, crossings, electrical, slack, power, ir, coverage, mutants and
rebuilt), goals open and one check failed. Its figures: setup +0.136 ns, hold
+0.062 ns, power at the workload 48.12 mW, of which the clock network
17.97 mW, clock-pin slew at typical 93.3 ps, static IR drop 0.199%, 28,061
logic cells and 41,568 placed cells, utilization 55.0%. The project's own
checks were still running when this record was written and are not recorded.
The clock check failed on one register:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 500 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.54339 ns (at most 0.5),
           u_tap_bank.tap_tready$_DFF_PN0_/CLK at 1.38, mean 1.923; 1 of 184 port registers over

``tap_tready``, an output register that joined the walk port cluster with the
corrected list, is ungated: it sits behind two small level buffers where the
cluster's gated registers sit behind a gate and a leaf, about 0.2 ns later. The
cluster was balanced to 1.84 ns against the registers' mean of 1.92 to
1.95 ns.

The worst setup path is in ``route8-grade125-r19-setup.txt``; ``route8_r19.png``
is the routed layout and ``route8_r19_clock.png`` its clock nets.

The project's clock report on r19 (158be47's script, func, slow corner): mean
``clk`` insertion 1.949 ns (1.395 to 2.896 ns at 8,011 flops), within the
specification's 2.0 ns with every branch at 8 loads or fewer; each of the 20
worst setup paths parts inside its region; port-register skew 0.554 ns from
the flops' mean, with ``tap_tready`` the one register over 0.5 ns.

Trial r20: the ECO of 158be47 on r19's routed database
======================================================

r20 is a trial of the balance to the mean of all registers, not a build: a
clone of 158be47 took r19's database before its ECO (``5_3_fillcell.odb``)
and ran the ECO rounds by hand with the Makefile's commands at ``NUM_CORES``
of 4, because ``make`` would have rebuilt from the clock tree, whose script
changed too. Its first round's balance read the port clusters against the
registers' mean of 2.004 ns: walk -0.384 ns (top buffer one size smaller and
one buffer in front, to -0.115 ns), sample -0.226 ns (to +0.015 ns), capture
-0.183 ns (to -0.076 ns) and carrier +0.032 ns. After the round (setup
+0.006 ns, hold +0.025 ns, one capacitance and one fanout violation left for
a second round) the project's clock report on the round's own extraction read
217 port registers within 0.453 ns of the flops' mean, none over 0.5 ns, a
mean ``clk`` insertion of 2.013 ns, and the 20 worst setup paths parting inside
their regions. Sign-off was not run on it.

So the balance to the registers' mean brings the port registers inside
sign-off's limit of 0.5 ns on this layout, not inside the goal of 0.3 ns,
and its mean insertion read 0.064 ns more than r19's, just over the 2.0 ns
target; how much of that the slower port clusters make, and how much the
first round's other changes, was not traced. The next build of the grade runs
the whole flow at 158be47.

r21: the balance to the registers' mean in a full build
=======================================================

r21 was cloned at 158be47 and took r19's synthesis, floorplan and placement
(every stage stamp equal), then ran ``make gds`` at ``NUM_CORES`` of 6 from the
clock tree. Two changes to the ECO's balance were made while it routed, both
from trial r20's figures, and its ``make`` was stopped at the start of the ECO
and started again at 881d622, so that the ECO ran them with its stamp:

- 0fd180c: each port flop still more than 0.15 ns before the registers' mean
  gets a buffer or delay cell of its own in front of its clock pin. Replayed on
  r20's first round, 14 flops got a cell and the largest port-register distance
  went from 0.453 to 0.142 ns.
- 881d622: the regions are balanced on the registers clocked as planned,
  without the 76 stage-4 product registers that take their clock 0.8 ns late on
  purpose. Replayed on r19's routed database, the flops' mean after the balance
  went from 2.013 to 1.951 ns.

The trunk script's port step brought the four port clusters within 0.03 ns of
the registers' mean on the placement estimate. On the routed extraction the
ECO's first round read carrier latest at 2.076 ns and walk 0.309 ns early, the
carrier port cluster 0.209 ns late, and put cells in front of 13 port flops.
After the round (setup +0.064 ns, hold +0.044 ns, one capacitance and three
fanout violations) the clock report on the round's own extraction read 20 of
20 worst setup paths parting inside their regions and a mean ``clk``
insertion of 2.018 ns.

The second and third rounds then lost setup: -0.130 ns after the second and
-0.729 ns after the third. The worst path runs from ``tx_tdata`` of the sample
path to a lane's operand register through three ``sg13g2_buf_1`` fanout
buffers in series, each driving 170 to 210 fF of routed wire at about 1.1 ns.
The three fanout violations after the first round were nets with 4 or fewer
loads and 5 or 6 antenna diodes from the round's antenna repair.
``repair_design`` counts a diode as a load; each round it put a new
``sg13g2_buf_1`` in front of all of them, and the violation moved one buffer
down. The repair's own estimate of those nets read +0.218 ns, so no timing
repair followed. ``make gds`` ended with "misses remain after three rounds".

A sign-off run of the electrical and clock checks alone on r21's final
database (``--only electrical,clocks``, not a sign-off) passed both: the
port-register skew read 0.257 ns at the slow corner (``symbol_due[3]`` of the
carrier port cluster, 2.179 ns against the mean of 1.922 ns), within the
specification's 0.3 ns for the first time at 8.0 ns, and sign-off notes that
it counts antenna diodes as capacitance and not as fanout. Clock-pin slew at
typical read 95.6 ps.

Two fixes followed:

- 0f96cd0: a port cluster more than 0.1 ns after the registers' mean loses the
  delay buffers in front of its top buffer, or gets a larger top buffer.
  Replayed on r21's database before its ECO, the carrier cluster went from
  +0.209 to -0.098 ns and the largest port-register distance from 0.288 to
  0.249 ns.
- 62a1917: the antenna diodes of every net over 8 loads are held off it while
  ``repair_design`` runs, and put back after it.

r22
===

r22 was cloned at 0f96cd0 with r21's results up to the routed database
(``5_3_fillcell.odb``; every stage stamp before the ECO equal) and ran the
ECO. Its rounds went as r21's (setup +0.063, -0.231 and -0.786 ns). It was then
started again from the same routed database at ``NUM_CORES`` of 12, three
times:

- at 62a1917, which took the diodes off their nets for ``repair_design`` and put
  them back after it: ``repair_design`` stopped on EST-0104 (inconsistent
  parasitics state), because the netlist changed after the estimate;
- at a0e59e2, which removed the diodes before the estimate: the round's antenna
  repair crashed (signal 11 in ``RepairAntennas::setDiodeLoc``, on a removed
  diode);
- at 20e37d4, which changes no connection: each net over 8 loads only with its
  diodes counted is dont_touch while ``repair_design`` runs. The first round
  held 10 such nets, balanced the regions and clusters (the carrier cluster's
  delay buffer taken out, from +0.209 to -0.096 ns), put cells in front of 13
  port flops, and met its targets on its own extraction: setup +0.051 ns, hold
  +0.031 ns, no slew or capacitance violation (its fanout count of 11 includes
  the diodes).

``make views`` then rebuilt the views (committed in 1f9f902), and sign-off's
command ran on the build as ``make signoff`` runs it (``signoff run -j 10 -D
variant=lanes4-125 signoff/melitaea-125.toml --record``), with the project's own
checks (scan shift simulation, clock report, reset X check, floorplan check,
mutant checks, then the view check and the self-tests once sign-off's timing
was written) run beside it at 2 to 3 threads each, not after it.

Sign-off ended **SIGNOFF FAIL** with 29 checks passed (among them drc with 0
violations, lvs, antenna, equiv, rtl, gatesim, crossings, electrical, slack,
clocks, power, ir, coverage, mutants and rebuilt) and goals failed on one item:
``pending/port_skew_ns``, "nothing fails under the pending row ... remove the
row". Every goal figure passed. Its figures: setup +0.051 ns, hold +0.031 ns,
port-register skew 0.254 ns at the slow corner
(``u_carrier_processor.input_data[19]`` at 2.176 ns against the mean of
1.922 ns; 0.3 ns is the goal), power at the workload 48.18 mW, of which the
clock network 18.04 mW, clock-pin slew at typical 95.6 ps, static IR drop
0.233%, 28,061 logic cells and 41,584 placed cells, utilization 55.0%. The
pending row is removed after this run, and sign-off has not run again.

The project's own checks all passed: scan shift simulation (8 chains, 8,069
flops), the clock report at func and shift, slow and fast (no port register
over 0.5 ns), the reset X check, the floorplan check (0 missed), the view check
(0 missed), the mutant checks (12 passed) and the self-tests (19 cases). The
self-tests' first run counted the clock report's skew case wrong: its report
failed with 235 misses as it should, but the case expected the wording "from
the mean", which the report changed to "from the flops' mean" in 158be47.
369c8ce corrects the pattern, and the second run passed all 19 cases.

The project's clock report on r22 (func, slow corner): mean ``clk`` insertion
1.948 ns (1.520 to 2.932 ns at 8,011 flops); each of the 20 worst setup paths
parts inside its region (10 at the carrier trunk, 6 at walk's, 4 at
capture's); the 217 port registers of the flow's list (with the clock gates'
clock pins) within 0.237 ns of the flops' mean; every macro 1.04 to 1.12 ns
ahead of that mean.

The worst setup path (``route8-grade125-r22-setup.txt``) runs from a reset
copy of the capture region to the test enable of a symbol buffer's read gate
copy, through a NAND and eleven buffers of the release's fanout tree. ``route8_r22.png`` is
the routed layout and ``route8_r22_clock.png`` its clock nets.

r23: ``make signoff`` in one piece on r22's build
================================================

r23 is a clean clone of 3d829ff beside the lock, with r22's build folder
copied in (every stage stamp equal, so no flow stage ran again). ``make
signoff NUM_CORES=9`` ran in one piece: it rewrote the SRAM Liberty files and
the views (equal to the committed ones), then ran sign-off's command and every
project check after it. ``signoff run -j 5 -D variant=lanes4-125
signoff/melitaea-125.toml --release --out build/signoff/release`` ran beside it
on the same build.

- ``signoff run --record``: **SIGNOFF PASS melitaea-125: 30 passed; not
  applicable: frozen, levels, faults, record**. The goals check passed 10 of
  10 items with the port-skew row gone from the pending list. The figures and
  ``runs/signoff.csv`` are r22's: setup +0.051 ns, hold +0.031 ns, power
  48.18 mW. The bench check's runs took 103 s in all.
- The project's own checks, run by ``make signoff`` after it: "signoff: every
  check passed". Scan shift simulation: 8 chains, 8,069 flops. Clock report:
  func and shift at slow and fast, no port register over 0.5 ns. Reset X check,
  floorplan check and view check: 0 missed. Mutant checks: 12 runs passed.
  Self-tests: 19 cases as expected.
- ``signoff run --release``: **SIGNOFF PASS melitaea-125: 31 passed; not
  applicable: frozen, levels, faults**. It includes the record check, 19 of 19
  items against ``runs/signoff.csv``.

The clock report on r23 reads what it read on r22. The mean ``clk`` insertion
is 1.948 ns at 8,011 flops. Each of the 20 worst setup paths of ``clk`` parts
at a trunk stage of its own region: 10 at carrier's second stage, 6 at walk's
and 4 at capture's. The report also lists the worst recovery paths, from the
reset release of the registers region into the lanes, at about 3.0 ns of slack.
Those paths part at the west root buffer, because that release reaches every
region. The parting target is about setup paths and does not count them.

r24: the clean rebuild
======================

r24 is a clean clone of eba8956 beside the lock, with an empty build folder.
eba8956 pins the flow's thread counts to those at which r22's stages ran:
synthesis to fill cells at 6, and the post-route ECO and the finish at 12.
``make signoff NUM_CORES=6`` then rebuilt every stage, synthesis to GDS and
the views, and ran sign-off's command and the project checks. ``signoff run -j
6 ... --release --out build/signoff/release`` ran on the same build once the
views were written.

The rebuild repeats r22's layout exactly. The results of synthesis,
floorplan, placement, clock tree, detailed routing, fill cells, the ECO round
(met in round 1) and the final database are byte for byte r22's (MD5 of
``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``,
``5_2_route.odb``, ``5_3_fillcell.odb``, ``5_route.odb``, ``6_final.def`` and
``6_final.v``), and so are the LEF and the Liberty views. Three files differ:

- ``5_1_grt.odb``: the DEF written from each is identical, so the cells,
  their places and the nets are equal. What else differs inside it (global
  routing data or a stored property) was not traced. Its log equals r22's apart
  from paths and run times, and the routed result after it is equal.
- ``6_final.spef``: only the ``*DATE`` line differs.
- ``6_final.gds``: it has the same size, and KLayout's layout comparison
  finds both files identical (274 cells).

Sign-off and the checks on r24:

- ``signoff run --record`` (run by ``make signoff``): **SIGNOFF PASS
  melitaea-125: 30 passed; not applicable: frozen, levels, faults, record**,
  with r22's figures (setup +0.051 ns, hold +0.031 ns, power 48.18 mW, drc 0).
  It wrote ``runs/signoff.csv`` unchanged. The bench check's runs took 104 s.
- The project's own checks, run by ``make signoff`` after it: "signoff: every
  check passed". Scan shift simulation: 8 chains, 8,069 flops. Clock report:
  mean ``clk`` insertion 1.948 ns at 8,011 flops, and the 217 port registers
  within 0.237 ns of the flops' mean at the slow corner. Reset X check,
  floorplan check and view check: 0 missed. Mutant checks: 12 runs passed.
  Self-tests: 19 cases as expected.
- ``signoff run --release``: **SIGNOFF PASS melitaea-125: 31 passed; not
  applicable: frozen, levels, faults**.

``make signoff`` took 2 h 50 min from the empty build folder to its last check,
with the release run and a CI trial beside it.

Release 1.4 against release 1.5
===============================

The path classes of the plan are read by ``scripts/path_classes.py`` from
sign-off's slow-corner timing facts of each layout. Each endpoint goes to the
first class whose launch and endpoint patterns match. The classes are those
of the trial table of r16 (section Against release 1.4 of route7-grade125),
and the script gives release 1.4's column of that table again to the
picosecond.

.. Generated by scripts/path_classes.py from sign-off's timing facts: Release 1.4 (eco-clip) at 8.51 ns (build/signoff/melitaea-clip/timing/func/slow_1p08V_125C/sta.tsv), Release 1.5 (r22) at 8.0 ns (build/signoff/melitaea-125/timing/func/slow_1p08V_125C/sta.tsv)

.. list-table::
   :header-rows: 1

   * - Class (worst slack in ns, endpoints)
     - Release 1.4 (eco-clip) at 8.51 ns
     - Release 1.5 (r22) at 8.0 ns
   * - reset release to the clock gates' test enables
     - +0.078 (1,220)
     - +0.051 (1,276)
   * - reset release to the registers' asynchronous resets (recovery)
     - +2.457 (6,877)
     - +2.779 (6,912)
   * - walk start to the swap gate
     - +0.050 (3)
     - +4.221 (2)
   * - walk start to ``tap_tready``
     - +0.177 (1)
     - +1.588 (1)
   * - walk enable to the partial-sum gates
     - +0.393 (571)
     - +2.634 (648)
   * - carrier stage-4 products
     - +0.161 (152)
     - +0.256 (152)
   * - lane products
     - +0.216 (512)
     - +0.218 (512)
   * - products to the partial sums
     - +0.582 (122)
     - +0.466 (92)
   * - subtract, ``rx_data`` to ``tx_tdata``
     - +0.244 (24)
     - +0.499 (24)
   * - carrier outputs (``carrier_tready``, ``estimate_tdata``)
     - +0.489 (42)
     - +0.873 (42)
   * - stage-7 alignment to the word buffers
     - +0.568 (312)
     - +0.591 (312)
   * - SRAM read data
     - +1.948 (435)
     - +1.534 (435)
   * - SRAM inputs
     - +1.877 (830)
     - +1.817 (830)
   * - north ports, in and out
     - +1.037 (216)
     - +0.781 (214)
   * - AHB-Lite ports, in and out
     - +7.292 (62)
     - +7.332 (62)
   * - every other register input
     - +0.618 (14,976)
     - +0.456 (15,060)
   * - every other output
     - no endpoint
     - no endpoint

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.4 (eco-clip, 117.5 MHz)
     - Release 1.5 (r22, 125 MHz)
   * - setup, hold
     - +0.050 ns, +0.035 ns
     - +0.051 ns, +0.031 ns
   * - power at the workload
     - 45.37 mW
     - 48.18 mW
   * - clock network power at the workload
     - 16.94 mW (release 1.3)
     - 18.04 mW
   * - clock-pin slew at typical
     - 141.6 ps
     - 95.6 ps
   * - port-register skew, slow corner
     - 0.352 ns
     - 0.254 ns
   * - mean ``clk`` insertion, slow corner (clock report)
     - 1.93 ns (release 1.3)
     - 1.948 ns
   * - 20 worst paths parting inside their branch (clock report)
     - 7
     - 20
   * - SRAM clocks ahead of the flops' mean, slow corner (clock report)
     - see route6-trunk
     - 1.04 to 1.12 ns
   * - static IR drop
     - 0.048%
     - 0.233%
   * - utilization of the core
     - 57%
     - 55.0%
   * - cell area, wire length
     - 915,595 um2, 2.607 m
     - 856,502 um2, 2.443 m
   * - cells (sign-off's count of synthesized cells; logic cells; placed cells)
     - 40,811; release 1.3: 34,154 synthesized, 47,914 placed
     - 34,535; 28,061; 41,584
   * - scan flops on 8 chains
     - 8,034
     - 8,069
   * - mutants caught, all and control
     - 90%, 95%
     - 86.7% (26 of 30), 95% (19 of 20)
   * - bench runs in sign-off's bench check
     - 125 s
     - 103 s (r23)

The worst setup path of release 1.5 is in ``route8-grade125-r22-setup.txt``.
It runs from a reset copy of the capture region to the test enable of a symbol
buffer's read gate copy. ``route8_r22.png`` and ``route8_r22_clock.png`` are
the layout and clock pictures.
