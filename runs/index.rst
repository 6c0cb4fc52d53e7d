====
Runs
====

Each row is one flow run on the full-size design. WNS and TNS are setup at the
slow corner, hold is the worst hold slack at either corner, all in ns. Placed
figures use ideal clocks and placement parasitics, so hold on SRAM inputs is
not meaningful before the clock tree. Area is the standard-cell design area
from the flow's report, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-sweep
     - 2, 3, 4
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `synth-sweep <synth-sweep.rst>`_
   * - place-lanes3
     - 3
     - detailed placement
     - -3.23 (flow report), +0.07 (SDC read again)
     - -139.37 (flow report)
     - -0.73
     - not run
     - not run
     - not recorded
     - `place-lanes3 <place-lanes3.rst>`_
   * - place-lanes4
     - 4
     - detailed placement
     - -0.023
     - -0.05
     - -0.74
     - not run
     - not run
     - 1,613,006 (53%)
     - `place-lanes4 <place-lanes4.rst>`_
   * - route-lanes4
     - 4
     - GDS (final report, extracted)
     - -3.62 sign-off (flow -2.83, GRT -2.17)
     - -54.57 (flow)
     - -0.124 sign-off
     - 0 (GRT run 2)
     - 0 (router)
     - 1,793,121 (59%)
     - `route-lanes4 <route-lanes4.rst>`_
   * - route2-lanes4
     - 4
     - GDS, post-route ECO, sign-off (drc, gatesim, power, ir, timing)
     - -0.267 sign-off (GRT -0.56)
     - -0.504 sign-off
     - +0.043 sign-off
     - 0 (first GRT pass)
     - 0 (router); sign-off drc passes
     - 1,770,024 (58.7%)
     - `route2-lanes4 <route2-lanes4.rst>`_, `worst path <route2-lanes4-setup.txt>`_
   * - closure-trials (e1 to e4)
     - 4
     - clock tree and global routing, in trial folders
     - +0.11 to +0.12 after the tree (e1a -0.441); -0.710 to -1.676 at global routing
     - see record
     - +0.06 after the tree
     - cleared in extra iterations (e2b failed with GRT-0116)
     - not run
     - see record
     - `closure-trials <closure-trials.rst>`_
   * - route3-lanes4
     - 4
     - GDS, post-route ECO, views, sign-off, project checks
     - -0.506 sign-off (GRT -0.710)
     - -3.111 sign-off
     - +0.017 sign-off
     - 0 (after 15 extra GRT iterations)
     - 0 (router)
     - 1,817,518 (60%)
     - `route3-lanes4 <route3-lanes4.rst>`_, `worst path <route3-lanes4-setup.txt>`_
   * - closure-trials-2 (t1 to t5)
     - 4
     - placement, clock tree and global routing, in trial folders
     - +0.02 to +0.44 after the tree; -0.503 (t2), -0.485 (t4), +0.024 (t5) at global routing
     - see record
     - +0.06 after the tree
     - cleared in extra iterations
     - not run
     - see record
     - `closure-trials-2 <closure-trials-2.rst>`_
   * - route4-lanes4
     - 4
     - GDS, post-route ECO, views, sign-off, project checks
     - -0.037 sign-off (GRT +0.024)
     - -0.062 sign-off
     - +0.050 sign-off
     - 0 (after 10 extra GRT iterations)
     - 0 (router)
     - 1,813,466 (60%)
     - `route4-lanes4 <route4-lanes4.rst>`_, `worst path <route4-lanes4-setup.txt>`_
   * - closure-trials-3 (t6)
     - 4
     - post-route ECO on route4-lanes4's fill database, in a trial folder
     - -0.071 after ECO round 1, +0.061 after round 2 (ECO's own extraction)
     - 0 after round 2
     - +0.059 after round 2
     - n/a
     - 0 (router)
     - see record
     - `closure-trials-3 <closure-trials-3.rst>`_
   * - route5-lanes4
     - 4
     - GDS, post-route ECO in two rounds, views, sign-off, project checks
     - +0.061 sign-off (GRT +0.024)
     - 0 sign-off
     - +0.059 sign-off
     - 0 (after 10 extra GRT iterations)
     - 0 (router)
     - 1,814,092 (60%)
     - `route5-lanes4 <route5-lanes4.rst>`_, `worst path <route5-lanes4-setup.txt>`_
   * - clock-trunk-trials (k1 to k5)
     - 4
     - clock tree and global routing on route5-lanes4's placement, in trial folders
     - +0.17 to +0.44 after the tree; -0.052 to +0.058 at global routing
     - see record
     - +0.03 to +0.06 after the tree
     - 0
     - not run
     - see record
     - `clock-trunk-trials <clock-trunk-trials.rst>`_
   * - route6-trunk
     - 4
     - clock trunk variant: GDS, post-route ECO in one round, views, sign-off, project checks
     - +0.098 sign-off (GRT +0.100)
     - 0 sign-off
     - +0.058 sign-off
     - 0
     - 0 (router)
     - 1,715,516 (57%)
     - `route6-trunk <route6-trunk.rst>`_, `worst path <route6-trunk-setup.txt>`_
   * - eco-clip
     - 4
     - release 1.4: functional ECO on route6-trunk's final database (trials e1 and e2 first), GDS, views, sign-off, project checks
     - +0.050 sign-off (ECO's own extraction +0.050)
     - 0 sign-off
     - +0.035 sign-off
     - 0
     - 0 (router)
     - 1,717,961 (57%)
     - `eco-clip <eco-clip.rst>`_
   * - grade125 trials g1 to g10
     - 4
     - 125 MHz grade: synthesis settings (g1 to g4) at placement, RTL changes and clock regions (g5 to g10) at global routing
     - -0.06 to +0.01 (GRT, g5 to g9)
     - -0.07 (GRT)
     - not judged
     - 0
     - not run
     - 1,515,000 to 1,570,000 (synthesis)
     - `grade125-trials <grade125-trials.rst>`_
   * - r15 (route7-grade125)
     - 4
     - 125 MHz grade, clock of c0ece2e: GDS, ECO after four stops, sign-off slack, clocks, electrical and goals only
     - +0.063 sign-off
     - 0 sign-off
     - +0.039 sign-off
     - 0
     - not run
     - 1,657,224 (55%)
     - `route7-grade125 <route7-grade125.rst>`_
   * - r16 (route7-grade125)
     - 4
     - 125 MHz grade: GDS, ECO in two rounds, views, sign-off (crossings and clocks fail), project checks
     - +0.209 sign-off (ECO's own extraction +0.209)
     - 0 sign-off
     - +0.049 sign-off
     - 0
     - 0 (sign-off drc)
     - 1,657,618 (55%)
     - `route7-grade125 <route7-grade125.rst>`_, `worst path <route7-grade125-setup.txt>`_
   * - r17 (route8-grade125)
     - 4
     - 125 MHz grade from synthesis at 798b20a: GDS, ECO in two rounds, views, sign-off stopped after 24 checks (clocks fails)
     - +0.048 sign-off
     - 0 sign-off
     - +0.062 sign-off
     - 0
     - not reached
     - see record
     - `route8-grade125 <route8-grade125.rst>`_
   * - r18 (route8-grade125)
     - 4
     - r17's placement with two trunk stages and branches of 16 loads: GDS, ECO in two rounds, views, sign-off (electrical and clocks fail)
     - +0.056 sign-off
     - 0 sign-off
     - +0.041 sign-off
     - 0
     - see record
     - see record
     - `route8-grade125 <route8-grade125.rst>`_
   * - r19 (route8-grade125)
     - 4
     - r17's placement with two trunk stages, branches of 8 and the corrected port register list: GDS, ECO in two rounds, views, sign-off (clocks fails)
     - +0.136 sign-off
     - 0 sign-off
     - +0.062 sign-off
     - 0
     - see record
     - see record
     - `route8-grade125 <route8-grade125.rst>`_, `worst path <route8-grade125-r19-setup.txt>`_
   * - r20 (route8-grade125)
     - 4
     - trial: the ECO of 158be47 on r19's routed database, first round only, clock report
     - +0.006 (ECO's own extraction)
     - 0 (ECO)
     - +0.025 (ECO)
     - n/a
     - not run
     - n/a
     - `route8-grade125 <route8-grade125.rst>`_
   * - r21 (route8-grade125)
     - 4
     - r19's placement, clock tree at 158be47, ECO at 881d622 (port flop cells, regions without the delayed products): GDS; sign-off's electrical and clock checks alone
     - -0.729 (ECO's own extraction)
     - -11.945 (ECO)
     - +0.061 (ECO)
     - n/a
     - not run
     - see record
     - `route8-grade125 <route8-grade125.rst>`_
   * - r22 (route8-grade125)
     - 4
     - r21's routed database, ECO at 20e37d4 (late clusters earlier, diode nets held for repair_design): GDS, views, sign-off's command and the project checks side by side
     - +0.051 sign-off
     - 0 sign-off
     - +0.031 sign-off
     - n/a
     - 0
     - see record
     - `route8-grade125 <route8-grade125.rst>`_, `worst path <route8-grade125-r22-setup.txt>`_
   * - r23 (route8-grade125)
     - 4
     - r22's build in a clean clone of 3d829ff: ``make signoff`` in one piece (SIGNOFF PASS, 30 checks, and every project check), ``signoff run --release`` beside it (SIGNOFF PASS, 31 checks)
     - +0.051 sign-off
     - 0 sign-off
     - +0.031 sign-off
     - n/a
     - 0
     - 856,502 (sign-off)
     - `route8-grade125 <route8-grade125.rst>`_
   * - r24 (route8-grade125)
     - 4
     - clean rebuild at eba8956 from an empty build folder: every stage to GDS and views, byte for byte r22's layout; ``make signoff`` and ``signoff run --release``
     - +0.051 sign-off
     - 0 sign-off
     - +0.031 sign-off
     - n/a
     - 0
     - 856,502 (sign-off)
     - `route8-grade125 <route8-grade125.rst>`_
   * - f2 (compact-outline)
     - 4
     - release 1.5's north edge, 975.24 um deep, spares and trees: global routing
     - +0.44 (clock stage)
     - n/a
     - +0.05 (clock stage)
     - 1,113
     - not run
     - see record
     - `compact-outline <compact-outline.rst>`_
   * - f3 (compact-outline)
     - 4
     - north edge, strip under bank 1 blocked, bank gap 75 um: global routing
     - +0.11 (clock stage)
     - n/a
     - +0.06 (clock stage)
     - 1,177
     - not run
     - see record
     - `compact-outline <compact-outline.rst>`_
   * - f4 (compact-outline)
     - 4
     - 2:1 die of 2,479,933 um2, density 0.58: global routing
     - +0.40 (clock stage)
     - n/a
     - +0.06 (clock stage)
     - 1,439
     - not run
     - see record
     - `compact-outline <compact-outline.rst>`_
   * - f5 (compact-outline)
     - 4
     - north edge, pair channel blocked, density 0.64: global routing
     - +0.42 (clock stage)
     - n/a
     - +0.06 (clock stage)
     - 648
     - not run
     - see record
     - `compact-outline <compact-outline.rst>`_
   * - f6 (compact-outline)
     - 4
     - 2:1, pair channel blocked, density 0.62: global routing
     - +0.39 (clock stage)
     - n/a
     - +0.06 (clock stage)
     - 251
     - not run
     - see record
     - `compact-outline <compact-outline.rst>`_
   * - f7 (compact-outline)
     - 4
     - 2:1, 60 um east passage, Metal2 adjustment 0.3: global routing, stopped in its repair
     - +0.30 (clock stage)
     - n/a
     - +0.06 (clock stage)
     - 0
     - not run
     - see record
     - `compact-outline <compact-outline.rst>`_
   * - f8 (compact-outline)
     - 4
     - as f7 with a 90 um gap in bank 0: global routing
     - -0.34 (GRT, a recovery path, fixed after)
     - -1.23 (GRT)
     - +0.06 (clock stage)
     - 0
     - not run
     - see record
     - `compact-outline <compact-outline.rst>`_
   * - r25 (compact-outline)
     - 4
     - clean clone of b7c5908, f8's outline: detailed routing clean, ECO round 1 open, round 2 stopped with RSZ-0074
     - -1.013 (ECO's own extraction)
     - -12.352 (ECO)
     - +0.092 (ECO)
     - 0 (GRT)
     - 0 (detailed routing)
     - see record
     - `compact-outline <compact-outline.rst>`_
   * - r26 (compact-outline)
     - 4
     - clean clone of 19040c4, ECO again at ada3f96 (slew buffers), views at 9cf9b9f: make signoff SIGNOFF PASS with every project check, signoff run --release PASS (release 1.6)
     - +0.173 sign-off
     - 0 sign-off
     - +0.031 sign-off
     - 0 (GRT)
     - 0 sign-off
     - 892,298
     - `compact-outline <compact-outline.rst>`_, `worst path <route9-r26-setup.txt>`_, `sign-off <route9-r26-signoff.txt>`_
   * - r27 (compact-outline)
     - 4
     - r26's build copied, again from the clock stage at e4a3168 (clock changes), ECO again at ff02146: GDS, clock report, sign-off's timing only (port-register skew 0.398, then 0.496 ns); not signed off
     - +0.205 sign-off timing
     - 0 sign-off timing
     - +0.060 sign-off timing
     - 0 (GRT)
     - 0 (detailed routing)
     - not read
     - `compact-outline <compact-outline.rst>`_
   * - r28 (compact-outline)
     - 4
     - r26's build copied, again from the clock stage at c92a7b2 (cluster sizing, correction gate, ports on their flops): GDS, clock report, sign-off's timing only (port-register skew 0.366 ns); not signed off
     - +0.206 sign-off timing
     - 0 sign-off timing
     - +0.062 sign-off timing
     - 0 (GRT)
     - 0 (detailed routing)
     - not read
     - `compact-outline <compact-outline.rst>`_
   * - r29 (mends)
     - 4
     - clean build of b5c4544 (loader, loop words, hresetn timing): detailed routing; the hclk scan chain ended on a first stage and ECO round 1 stopped at DPL-0033; not signed off
     - -0.41 (GRT)
     - -0.63 (GRT)
     - not read
     - 0 (GRT)
     - 0 (detailed routing)
     - not read
     - `mends <route10-mends.rst>`_
   * - r30 (mends)
     - 4
     - r29's synthesis and floorplan, again from placement at f3c9ff5 (scan fix), ECO at 9877c76 (grown buffer legalized), views at bf2f2d4
     - +0.206 (ECO)
     - 0 (ECO)
     - +0.060 (ECO)
     - 0 (GRT)
     - 0 (detailed routing)
     - see record
     - `mends <route10-mends.rst>`_
   * - r31 (mends)
     - 4
     - r30's build, ECO again at 5bab1c9 (test_mode port buffer), fourth round at 061c563, views at 4e2ee1f: make signoff SIGNOFF PASS with every project check (release 1.6.1)
     - +0.197 sign-off
     - 0 sign-off
     - +0.060 sign-off
     - 0 (GRT)
     - 0 sign-off
     - 903,433
     - `mends <route10-mends.rst>`_, `sign-off <route10-r31-signoff.txt>`_
   * - r32 (due marks)
     - 4
     - clean build of a318dff (due marks): make signoff SIGNOFF FAIL on rebuilt (release 1.6.1's views), mutants (25 of 30) and the port-skew goal (0.321 ns); spare and test-mode checks counted antenna diodes
     - +0.214 sign-off
     - 0 sign-off
     - +0.062 sign-off
     - 0 (GRT)
     - 0 sign-off
     - 907,971
     - `due marks <route11-due-mark.rst>`_
   * - r33 (due marks)
     - 4
     - r32's build, ECO again at b2562c7 (port flops of a joined cluster left alone, take-back, skew judged): met in round 2; views committed at da6d952; SIGNOFF FAIL on rebuilt and mutants only
     - +0.018 sign-off
     - 0 sign-off
     - +0.055 sign-off
     - 0 (GRT)
     - 0 sign-off
     - 907,684
     - `due marks <route11-due-mark.rst>`_
   * - r34 (due marks)
     - 4
     - clean build of 5a50f0d in one make signoff, views matched: SIGNOFF OPEN with mutants open (25 of 30); every project check passed (release 1.6.2, not signed off)
     - +0.018 sign-off
     - 0 sign-off
     - +0.055 sign-off
     - 0 (GRT)
     - 0 sign-off
     - 907,684
     - `due marks <route11-due-mark.rst>`_, `sign-off <route11-r34-signoff.txt>`_

Test records
============

Test runs that changed no RTL and made no flow run.

.. list-table::
   :header-rows: 1

   * - Record
     - What was run
   * - `carrier slots <carrier-slots.rst>`_
     - ``make carrier-slots`` and ``make mutant-checks`` on the RTL and on a
       copy with the slot count reset to 1, at f4da3a8
