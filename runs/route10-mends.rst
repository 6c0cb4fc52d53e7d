====================================================
Release 1.6.1: loader, loop words and hresetn timing
====================================================

Release 1.6.1 is release 1.6 with three mends, built again from the RTL in
the compact outline. Nothing else in the function, the pins or the outline
changed, and ID still reads 0x4D430204.

Faults and mends
================

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - A set 8 to 15 strobes late waited and swapped in 16 strobes after its
       due strobe, holding ``tap_tready`` low meanwhile
     - ``tap_bank`` judged lateness by ``strobe_count - due`` in 4 bits, below
       8, so a due strobe 8 to 15 strobes past read as one ahead
     - each due entry is marked once the count reaches it, or at the push
       unless it is one or two strobes ahead
   * - The CONTROL word and the status snapshot were reloaded at the first edge
       of their domain's reset while the other clock could capture them
     - both words' clock gates took the domain's reset bypass as test enable
     - the two gates take ``test_mode`` alone
   * - The release of ``hresetn`` was not timed
     - both modes bounded it with ``set_max_delay`` and dropped hold, as if no
       clock launched it
     - ``hresetn`` is an ``hclk`` input with 10 ns maximum and 0 ns minimum,
       with recovery and removal timed, in both modes; the Liberty views carry
       recovery and removal arcs

Each fault has a test that fails before the mend and passes after it. The
released files were taken from ecd98c0.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Test
     - Released
     - Mended
   * - ``+test=late_taps`` with the late case's nine strobes on consecutive
       samples and a set eight strobes after its due strobe
     - BENCH FAIL: STATUS without ``tap_late``, ``tap_tready`` low for 64
       cycles while no complete set waits
     - BENCH PASS
   * - ``make tap-late`` (``tap_bank`` alone at two and four lanes)
     - FAIL at both lane counts: no ``tap_late``, a swap at strobe 20, 16
       strobes after due strobe 4
     - PASS
   * - model test ``test_late_after_strobe_burst`` at two and four lanes
     - 3 failed
     - passed
   * - bound check ``word`` in the mutant checks
     - fails ``reset_clk``, ``reset_hclk``, ``reset_both`` and ``registers
       +clip`` (for example "clk edge saw the word changed from 13 to 02")
     - all 12 runs pass
   * - ``make reset-timing`` on the floorplan database, fast corner
     - FAIL: 53 of 53 reset pins have no removal check from ``hresetn``
     - PASS, recovery and removal at 53 of 53
   * - view check, item reset arcs
     - the released views have a setup arc on ``hresetn``
     - recovery and removal arcs; the self-test case ``views-removal``
       fails on a copy with ``hold_rising``

The ``word`` check also requires a reset in each cycle of a transfer that the
reset runs' sweeps reach. The locked testbench's ``hresetn`` sweep in
``reset_hclk`` keeps one parity against the 8-cycle transfers and reaches only
every other ``hclk`` cycle, and the ``rst_n`` sweeps reach 9 to 14 of the 19 to
23 ``clk`` cycles. ``reset_both`` reaches every ``hclk`` cycle of both loops.

Run r29
=======

r29 built the mended design from synthesis at b5c4544 with the flow's pinned
thread counts. The clock stage first stopped in the fanout trees ("invalid
command name NULL"): the two loop-word gates' test enables now hang on the
``test_mode`` port, which has no driving cell. Such gates are left to the
test-mode trees (c4ca661). Global routing read -0.41 ns (TNS -0.63 ns) with no
overflow, and detailed routing ended with no violations and 2,542,862 um of
wire.

Two faults in the flow scripts showed in r29 and in the CI trial of b5c4544:

- The floorplan check's scan chains item failed, because the ``hclk`` chain
  ended on ``u_control_acknowledge_sync.first_stage``. ``keep_stages_together``
  searched the list of database handles for ``*first_stage*``, which never
  matched, so no first stage was ever moved before its second stage. Release
  1.6's chains avoided the end by their placement alone. The stages are now
  found by name (f3c9ff5).
- ECO round 1 stopped at the placement check (DPL-0033). The clock balance had
  grown ``clock_sample_port_level2_0`` from ``sg13g2_buf_8`` to
  ``sg13g2_buf_16`` in place, and it overlapped a locked ``sg13g2_a22oi_1``.
  A grown top buffer is now legalized with the added buffers (9877c76). Round
  1 on r29's routed database then passed the check and ended at -0.226 ns.

r29 was not signed off.

Run r30
=======

r30 is a clone of f3c9ff5 with r29's synthesis and floorplan, which the scan
fix does not change, built again from placement. Before its ECO it was
fast-forwarded to 9877c76, and the ECO ran with the grown-buffer fix. The
views were then committed (bf2f2d4).

.. list-table::
   :header-rows: 1

   * - Stage
     - r26 (release 1.6)
     - r30
   * - clock tree, flow report
     - +0.45 ns
     - -0.56 ns (TNS -6.02 ns)
   * - global routing
     - -0.02 ns, overflow 0
     - +0.05 ns, overflow 0
   * - detailed routing
     - 0 violations, 2,412,053 um
     - 0 violations, 2,536,531 um
   * - ECO, before round 1
     - -1.660 ns
     - -0.914 ns, 53 slew violations
   * - ECO, last round
     - round 2 met, +0.173 ns, hold +0.031 ns
     - round 2 met, +0.206 ns, hold +0.060 ns

.. code-block:: text

   eco: after round 1, slow corner: worst setup -0.084 ns, worst hold 0.057 ns, setup tns -0.084 ns
   eco: after round 1, fast corner: worst setup 2.986 ns, worst hold -0.006 ns, setup tns 0.000 ns
   eco: after round 2, slow corner: worst setup 0.206 ns, worst hold 0.132 ns, setup tns 0.000 ns
   eco: after round 2, fast corner: worst setup 2.920 ns, worst hold 0.060 ns, setup tns 0.000 ns
   eco: after round 2: 0 slew, 0 capacitance and 16 fanout violations
   eco: round 2 met

The clock balance on the routed extraction put the registers' mean at 2.336 ns
and the carrier region latest. It slowed the other four regions and brought
the walk and carrier port clusters sooner by taking out their delay buffers.

The views were committed (bf2f2d4), and ``make signoff NUM_CORES=8`` ran on the
build beside the lock with nothing rebuilt. Sign-off's command passed:

.. code-block:: text

   SIGNOFF PASS melitaea-compact: 30 passed; not applicable: frozen, levels, faults, record

Three of the project's checks then failed:

.. code-block:: text

   FAIL: no hclk register takes hresetn
   MISS u_registers.u_status_word_gate.u_gate/SCE slew 0.638 ns over 0.500
   selftest: FAIL, 3 of 32 cases wrong, logs in build/selftest
   signoff: failed: reset-timing test-mode-slew selftest

- The reset timing check took only a reset pin on the port's own net as
  ``hresetn``'s, and in the final database the port reaches the registers
  through input buffers. The check now follows each pin's source up through
  buffers (edb2eb7). On r30 it then passed with removal slack 0.484 ns and
  recovery 8.097 ns at the slow corner, and it failed with the false path
  appended (53 of 53 reset pins without a removal check).
- The ``test_mode`` port now drives the two loop-word gates (three gate cells
  with a copy) and the inverter of the test-mode tree, up to 1.2 mm west of
  the pin. The net is constant in both modes, so no repair saw it, and it read
  0.638 ns with the case analysis lifted. The ECO's first round now puts an
  ``sg13g2_buf_8`` at the pin (5bab1c9).
- The three self-test cases that went wrong were the two checks' good cases
  and the reset timing's removal case, which failed for the same reason.

Every other project check passed: scan shift simulation, clock report, reset X
check, floorplan check, view check, spare check, path classes, mutant checks
(12 runs, ``word`` checked 18,848,643 times) and the tap bank bench. r30 is not
the release.

Run r31
=======

r31 is a clone of 5bab1c9 with r30's build, so only the ECO ran again, with the
``test_mode`` port buffer. Its rounds did not meet in three:

.. code-block:: text

   eco: test_mode_port_buffer16730 (sg13g2_buf_8) put at the test_mode pin for 4 loads
   eco: after round 1, slow corner: worst setup -0.135 ns, worst hold 0.085 ns, setup tns -0.135 ns
   eco: after round 2, slow corner: worst setup -0.023 ns, worst hold 0.084 ns, setup tns -0.023 ns
   eco: after round 3, slow corner: worst setup -0.004 ns, worst hold 0.084 ns, setup tns -0.004 ns
   eco: after round 3: 2 slew, 0 capacitance and 15 fanout violations

Each round came nearer, so the ECO now allows a fourth (061c563). The clone was
fast-forwarded to that commit, and the fourth round ran from the third's
database as the recipe runs it, followed by the recipe's last steps, the
finish and the GDS:

.. code-block:: text

   eco: after round 4, slow corner: worst setup 0.197 ns, worst hold 0.084 ns, setup tns 0.000 ns
   eco: after round 4, fast corner: worst setup 2.918 ns, worst hold 0.060 ns, setup tns 0.000 ns
   eco: after round 4: 0 slew, 0 capacitance and 15 fanout violations
   eco: round 4 met

A rebuild from a clean checkout runs the same four rounds in one recipe, but
that was not done. Before sign-off, the two project checks that had failed on
r30 were run on r31's final database:

.. code-block:: text

   test-mode slew slow: 7 nets, 21 load pins, worst slew 0.255 ns at u_registers.u_status_word_gate.u_gate/SCE, limit 0.500, fanout limit 8, 0 misses
   test-mode slew fast: 7 nets, 21 load pins, worst slew 0.177 ns at u_registers.u_status_word_gate.u_gate/SCE, limit 0.500, fanout limit 8, 0 misses
   reset timing func/slow: removal at 53 of 53 reset pins, worst slack 0.481 ns (removal at u_registers.sticky[1]$_DFF_PN0_/RESET_B)
   reset timing func/fast: removal at 53 of 53 reset pins, worst slack 0.154 ns (removal at u_registers.sticky[1]$_DFF_PN0_/RESET_B)

The clock report reads a mean ``clk`` insertion of 2.249 ns at the slow corner
(2.149 ns in r26) and 19 of the 20 worst setup paths parting inside their
region's branch (17 in r26). The other parts at ``clock_root_west``, to the
carrier processor's ``slot[1]``. Both targets stay missed and listed.

The views were committed (4e2ee1f), the clone was fast-forwarded to that
commit, and ``make signoff NUM_CORES=8`` ran on the build beside the lock with
nothing rebuilt. Sign-off's command passed and so did every project check:

.. code-block:: text

   SIGNOFF PASS melitaea-compact: 30 passed; not applicable: frozen, levels, faults, record
   selftest: PASS, 32 cases as expected
   signoff: every check passed

Sign-off's figures (``report.json``): setup +0.197 ns and hold +0.060 ns, power
51.79 mW with 20.19 mW in the clock network, clock-pin slew 95.4 ps at typical,
port-register skew 0.256 ns, mean ``clk`` arrival 2.231 ns at the slow corner,
cell area 903,433 um2 and wire 2,539,301 um. The IR drop read 0.134 percent on
VDD and 0.046 percent on VSS, and the bench check's runs took 62 s. The record
row is in ``runs/signoff.csv`` and the log is excerpted in
``route10-r31-signoff.txt``. ``signoff run --release`` was not run on r31.
