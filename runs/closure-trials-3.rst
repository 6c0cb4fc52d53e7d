=====================================================
closure-trials-3: post-route ECO in rounds
=====================================================

These trials judged a new ECO stage on the fill database of route4-lanes4
(``5_3_fillcell.odb``, copied with its clone into trial folder t6), at
``NUM_CORES=8``. Only the ECO stage ran. The fifth pass, route5-lanes4, runs
the stage as committed in 54b5187.

Cause found on route4-lanes4
============================

The ECO of route4-lanes4 repaired setup to +0.110 ns on its estimates and read
-0.037 ns on its own extraction of the routed result, equal to sign-off. The
antenna round and the rerouting of the changed nets took the difference. Its
``repair_design`` ran with a 20% capacitance margin and saw two ``buf_1``
outputs at 0.33 pF against their 0.3 pF Liberty limit (``fanout14867`` and
``place13662``), and left both at drive 1. The repair ran
once, so nothing looked at the routed result again.

What changed
============

- Buffers and inverters loaded above 80% of their Liberty limit are upsized
  within their footprint after ``repair_design``, by a step of the ECO script
  that reads the limits from the kit's slow Liberty.
- Setup is repaired to 0.2 ns instead of 0.1 ns.
- The ECO runs in rounds. Each round extracts its written result, and the
  build runs another round from it while setup, hold, slew or capacitance
  misses, three rounds at most.

Results
=======

Figures are the ECO's own extraction of each routed round, slow corner for
setup and the worse corner for hold, in ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - t6a
     - rounds in one session
     - round 1: 8 buffers upsized (``fanout14867`` and ``place13662`` among
       them, now ``buf_2``); setup +0.040 on the estimates, -0.071 routed
       (TNS -0.120); hold +0.044; 0 slew and 0 capacitance misses. Round 2
       stopped with RSZ-0074 in ``repair_design``: the global routes held in
       the session missed the pins of cells that round 1 had resized
       (EST-0026 on each)
   * - t6b
     - round 2 in a session of its own, from round 1's database
     - stopped with RSZ-0074 again (net ``_30709_``), since the guides that
       round 1 wrote have the same gaps
   * - t6c
     - as t6b, with the changed nets of round 2 estimated from placement
     - round 2: 25 buffers inserted, 7 cells resized and 19 hold buffers;
       setup +0.209 on the estimates, +0.061 routed (TNS 0); hold +0.059
       (fast); 0 slew and 0 capacitance misses; 0 router violations

Before and after, ECO's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - route4-lanes4 ECO
     - t6 round 1
     - t6c round 2
   * - setup, slow
     - -0.037
     - -0.071
     - +0.061
   * - hold, fast
     - +0.050
     - +0.044
     - +0.059
   * - capacitance misses
     - 2
     - 0
     - 0

Not checked
===========

Round 1 of t6 was written before filler placement and kept the held clock
objects' ``dont_touch`` flags, so round 2 of t6c found them already held. The
committed stage clears the flags and places fillers before it writes each
round. Sign-off did not run on t6, and its result was not used further.
