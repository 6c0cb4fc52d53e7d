=========================================
Release 1.6.2: due marks through the loop
=========================================

Release 1.6.2 is release 1.6.1 with one mend, built again from the RTL in the
compact outline. The function, the pins, the outline and the abstract are
unchanged, and ID still reads 0x4D430204.

Fault and mend
==============

A set whose correction stream went out 14 or 15 strobes after its due strobe
waited and swapped in 16 strobes late, and ``tap_tready`` held off every set
behind it meanwhile. The tap bank marked a due entry reached at its push unless
``due_strobe - strobe_count``, in 4 bits, was 1 or 2. The due strobe travels as
a 4-bit number from the symbol's completion to the push, and any number of
strobes can pass on the way, so a distance of 1 or 2 at the push is not always
ahead.

Each symbol now carries a reached mark from its completion to its due entry.
Every register that holds the symbol on the way sets the mark whenever
``strobe_count`` equals the symbol's strobe plus 2, and hands it on: the
capture's waiting, pending and readout registers and its tag, the carrier
processor's two tag queue entries, its symbol register, the ``reached`` field
of pipeline stages 3 to 7, each estimate queue entry and the output register,
which pushes it as ``due_reached`` with ``due_strobe``. The tap bank starts an
entry reached when the mark is set or the count equals the due strobe, and no
longer reads the distance (a318dff). Synthesis grew from 34,535 to 35,306
cells.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - Release 1.6.1
     - Release 1.6.2
   * - ``+test=late_taps``, late case with bursts of 15 and 16 strobes during
       two readouts
     - BENCH FAIL at the first burst (tx beat 41904 after the wrong swap)
     - BENCH PASS
   * - the late case with the 15-strobe burst alone
     - BENCH FAIL: STATUS without ``tap_late`` at the next strobe's poll
     - BENCH PASS
   * - the late case with the 16-strobe burst alone
     - BENCH FAIL: tx beat 41885 after a swap one strobe later
     - BENCH PASS
   * - ``make tap-late``, due strobes passed 14 and 15 strobes before the push
     - no ``due_reached`` port, so the bench does not build; with a dummy
       port, 12 errors (no ``tap_late``, a swap, ``tap_tready`` low)
     - PASS
   * - ``make due-mark`` (``carrier_processor`` alone)
     - not applicable (no mark)
     - PASS, and FAIL on each of 13 copies with one holding point's mark
       broken
   * - model tests (``make model-test``)
     - not run on release 1.6.1's model
     - 31 passed

The one-burst variants were written to a scratch folder by
``model/make_cases.py`` with ``WRAP_STROBES`` set to one burst, and run with
Verilator builds of both RTL trees. They are not committed.

Run r32
=======

r32 is a clean clone of a318dff beside the lock, built by ``make signoff`` at
the pinned thread counts. Synthesis to the views took 57 minutes. Global routing
had no overflow, and the ECO met in its third round (-0.533, -0.225, +0.214 ns
at the slow corner). Sign-off read setup +0.214 ns and hold +0.062 ns, and
failed three checks:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  goals        9 of 10 items passed
           fail port_skew_ns: 0.32131 (at most 0.3)

``rebuilt`` compares the committed views, still release 1.6.1's, with the new
layout's. The project's spare check and test-mode slew check also failed.

- Port skew. ``u_carrier_processor.estimate_tdata[15]`` arrived 0.321 ns after
  the registers' mean. In the first ECO round the carrier cluster lost its delay
  buffer, which joins its top buffer's input to a routed net that the round's
  timing sees without the wire, so the cluster's flops read 0.1 to 0.3 ns early.
  The per-flop step then put delay cells in front of 20 of them, and once routed
  they stood up to 0.34 ns late. A trial fourth round on r32's third round read
  the same flops +0.17 to +0.34 ns after the mean. The first round now leaves the
  flops of a joined cluster alone, the later rounds take back a flop's cell when
  the flop comes more than 0.1 ns late, and a round is met only with the skew at
  or under 0.28 ns on its extraction (a3e9263, b2562c7).
- Spares and test-mode slew. Both checks counted antenna diodes as loads:
  ``spare_131_flop_0/Q`` had ``ANTENNA_9`` on its chain net, and the
  ``test_mode`` port buffer's net had 25 diodes and 5 gates. Sign-off counts no
  diode as fanout, and neither check does now (a1c63cd). On r32's final
  database both pass.
- Mutants. The draw follows the RTL's text, and mutant 3 is now bit 3 of
  ``strobe_count`` inverted in the tap bank's push-time compare. The count holds
  for at least 28 cycles, so the entry's own compare and the judge's compare in
  the next cycle give the same outcome, and no port shows the mutant. The tap
  bank's bench catches it with the count stepping on in the cycle after the push
  (9932925). Mutants 5, 6, 9 and 11 survive as before. The bar of 26 is missed
  by one and stands in ``signoff/pending``.

Run r33
=======

r33 is a clone of b2562c7 with r32's build copied in, so that only the ECO and
the stages after it ran again. The first round left the carrier cluster's flops
alone and ended at -0.333 ns with a skew of 0.238 ns. The second round met at
+0.039 ns with the same skew. Its views were committed (da6d952), so that a
clean build at the next commit can be held to them.

Run r34
=======

r34 is a clean clone of 5a50f0d beside the lock, with an empty build folder,
built by ``make signoff NUM_CORES=8`` in one piece: synthesis at 03:34, the
views at 04:43 and sign-off's verdict at 05:33 (UTC, on a machine that also ran
r33's checks and a CI trial). The synthesis, floorplan, placement, clock tree,
routed and fill-cell databases were byte for byte r32's (the global-route
database differed in its bytes), and the final database byte for byte r33's,
so the committed views matched. Sign-off read:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN melitaea-compact (not signed off): 29 passed; open: mutants;
     not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r31 (release 1.6.1)
     - r32
     - r34 (release 1.6.2)
   * - setup, slow corner (sign-off)
     - +0.197 ns
     - +0.214 ns
     - +0.018 ns
   * - hold (sign-off)
     - +0.060 ns
     - +0.062 ns
     - +0.055 ns
   * - port-register skew (sign-off)
     - 0.256 ns
     - 0.321 ns
     - 0.228 ns
   * - mean ``clk`` insertion (clock report)
     - 2.249 ns
     - not read
     - 2.160 ns
   * - worst paths parting inside their branch (clock report)
     - 19 of 20
     - not read
     - 11 of 20
   * - power, clock power (sign-off)
     - 51.79, 20.19 mW
     - 52.01, 20.36 mW
     - 51.94, 20.29 mW
   * - cell area, wire (sign-off)
     - 903,433 um2, 2,539,301 um
     - 907,971 um2, 2,542,492 um
     - 907,684 um2, 2,542,216 um
   * - bench runs (sign-off)
     - 62 s
     - 60 s
     - 82 s

The ECO's setup judge read +0.039 ns after round 2, where sign-off reads
+0.018 ns on the final database. Five of the 20 worst paths in the clock
report, from lane 0's estimate register to the sample path's correction
registers, now part at the ``clk`` pin, because the walk and sample regions
hang below different root buffers. r34's bench time is from a run beside a CI
trial.

Every project check that ``make signoff`` runs passed on r34 (the excerpt is
``route11-r34-signoff.txt``). make still ended with "signoff: every check
passed", because the command exits 0 on SIGNOFF OPEN. ``make signoff`` now
reads the verdict from ``report.json`` as well and fails on any verdict but PASS
(254872a). r34 is not signed off, because ``mutants`` is open, and ``signoff
run --release`` was not run on it.
