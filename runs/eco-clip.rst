===============================================================
eco-clip: release 1.4, the output clip flag as a functional ECO
===============================================================

Release 1.4 adds STATUS[5] ``output_clip`` and version 0x02 in ID as an ECO on
release 1.3's routed database (run route6-trunk), following the plan in the
specification (section Release 1.4 ECO). The ECO is the ``lanes4-trunk-clip``
variant: ``make eco`` resynthesizes the patched RTL, ``eco/netlist_patch.py``
writes the patch and ``eco/clip.tcl`` applies it to ``lanes4-trunk/6_final.odb``.

Trials
======

The ECO script was developed on copies of route6-trunk's build (trials e1 and
e2), each judged on its own extraction after routing.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Trial
     - What was seen
     - Fix
   * - e1, first
     - ``eco: u_sample_path.clip_event$_DFF_PN0_/Q has no net``. The cone
       named the new registers' outputs before they had nets, and the database
       keeps names with escaped brackets (``rx_data\[23\]``)
     - Name the new registers' outputs as synthesis does, and write escaped
       names into the patch
   * - e1, second
     - After the patch, -2.426 ns from ``status_word[21]`` to ``sticky[4]``,
       timed as a synchronous transfer, because the constraints had been read
       before the new registers existed
     - Read the constraints after the patch, so that the status loop's
       crossing exceptions bind the new pins
   * - e1, third
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
       u_sample_path.rx_data\[23\]``, a held load on a touched net
     - Free the loads of the touched nets as well as their drivers
   * - e1, fourth
     - The clamp test on the full 23-bit sum was 31 logic levels from
       ``rx_data[1]`` to ``clip_event`` and missed setup by 3.5 ns on the
       placement estimate, -1.0 ns after repair. A 14-bit sum missed by
       1.5 ns
     - The RTL patch tests the clamp as a sign test of the upper correction
       bits, an 11-bit carry and a 3-bit sum (checked against the 23-bit test
       on 5.5 M operand sets before the change, and proved by sign-off's
       equivalence)
   * - e1, fifth
     - Routed: -15.245 ns, 19 slew and 3 capacitance misses. Legalizing after
       the repair moved cells by up to 166 um, and ``eco_clip_20/Y`` drove
       0.46 pF
     - Legalize before each repair, time the touched nets on placement
       estimates with the rest on the start's extraction, and buffer wires over
       400 um
   * - e2, first
     - Routed: -14.656 ns, 32 slew and 6 capacitance misses. The gates had
       been placed at the mean of their pins, which straddled the tap0_east
       row and the blocked channel above it, so their nets ran around the
       macro (``eco_clip_64/Y``, 0.40 pF for 330 um between its pins)
     - Place each register at the median of the frozen signals that its cone
       reads and each gate at the register that it feeds, which puts the clamp
       test beside the correction registers below the row
   * - e2, second
     - Routed: +0.095 ns setup and +0.044 ns hold, 0 slew and capacitance
       misses. Sign-off of this build failed ``frozen`` on the 11 removed cells
       and 4 new clock sinks, and ``electrical`` (``port_buffers``) on
       ``ahb_haddr[2]`` and ``ahb_hwdata[5]``, which the patch had joined to
       logic without a buffer
     - List the removed cells and new sinks under ``except``, and take each
       port's input buffer, adding one for ``ahb_hwdata[5]``

The testbench first added a thirteenth run, ``+test=clip``, and sign-off's
design check failed with ``bench/runs: 13 runs (at most 12)``. The clip case now
runs at the end of the registers run (``+test=registers +clip``).

The release build
=================

The release build ran in a clean clone beside the locked limits, at
``NUM_CORES=7`` and 8. ``make final`` rebuilt release 1.3 from synthesis, and
its final netlist is byte for byte the one of route6-trunk (``6_final.v``, MD5
``081516d9…``). The ECO stage of 80cba96 was stopped in its detailed routing,
because trial e2's floorplan check had shown the unbalanced chains, and
``make eco views`` ran again at c2b57f0. The views were committed (4c9d130), and
``make signoff`` then ran from that commit without building anything again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - resynthesis and netlist patch
     - 2 min
     - 4 registers added, 4 inputs changed, 0 registers removed; 132 gates
       copied, 25 signals reused
   * - patch, placement, clocks, scan
     - 3 min
     - 137 cells added (with the input buffer of ``ahb_hwdata[5]``), 11 cells
       removed, new registers in chains 0, 4, 5 (``clk``) and 7 (``hclk``)
   * - repair on estimates
     - 4 min
     - 55 buffers on 28 long wires, no setup or hold cell; +0.098 and +0.048
       ns (the frozen worst paths), 0 slew and capacitance misses
   * - incremental routing, two antenna rounds, fill
     - 25 min
     - 117 nets stripped and rerouted with the new ones, 10 diodes, 0 router
       violations
   * - ECO's own extraction
     - 3 min
     - setup +0.050 ns, hold +0.035 ns, 0 slew and capacitance misses
   * - final report, GDS and views
     - 20 min
     - see sign-off

Sign-off
========

``make signoff`` ran ``signoff run --record`` in the ECO's configuration::

    PASS  equiv        6 of 6 items passed, 204 s
    PASS  frozen       7 of 7 items passed, 337 s
    PASS  goals        10 of 10 items passed
    PASS  drc          3 of 3 items passed, 4608 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS melitaea-clip: 31 passed; not applicable: levels, faults, record

``signoff run --release`` on the same build, from a clean clone of 7a0b03d
beside the lock, ended ``SIGNOFF PASS melitaea-clip: 32 passed; not
applicable: levels, faults``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan or goal
     - Release 1.3 (route6-trunk)
     - Release 1.4 (eco-clip)
   * - cells added
     - 200, at most 300
     -
     - 192 (137 from the patch, 55 buffers on long wires)
   * - cells removed
     - 11, at most 11
     -
     - 11
   * - cells resized, moved
     - 0 moved
     -
     - 0, 0
   * - nets rerouted
     - 350, at most 525
     -
     - 411
   * - setup, slow corner
     - at least 0
     - +0.098 ns
     - +0.050 ns
   * - hold, both modes
     - at least 0
     - +0.058 ns
     - +0.035 ns
   * - clock-pin slew at typical
     - at most 150 ps
     - 100.1 ps
     - 141.6 ps (``clip_event``)
   * - port-register skew, slow
     - at most 0.5 ns (0.3 ns planned)
     - 0.325 ns
     - 0.352 ns
   * - power at the workload
     -
     - 45.34 mW
     - 45.37 mW
   * - static IR drop
     - at most 3%
     - 0.049%
     - 0.048%
   * - scan flops on 8 chains
     -
     - 8,030
     - 8,034 (clk chains of 1,139 and 1,140)

The worst setup path is now the walk enable into the swap gate of
``tap_bank``: ``u_walk_control.broadcast_load[0]`` drives the net
``cancelled_valid`` (401 fF, 1.23 ns), whose pins the ECO did not change but
whose wire the detailed router rerouted 27 um longer. Trial e2 read +0.095 ns on
the same endpoint.

Project checks
==============

In the same ``make signoff`` the scan shift simulation (8 chains, 8,034 flops),
the clock report (mean ``clk`` insertion 1.930 ns, no port register over
0.5 ns), the reset X check, the floorplan check (chains of 1,139 to 1,140 on
``clk`` and 58 on ``hclk``), the view check (model and routed design 0.39 ps
apart at most) and the mutant checks on the twelve patched runs passed. The
self-tests failed before they began, because they read sign-off's timing from
``build/signoff/melitaea``, the folder of release 1.3's configuration
(``selftest: FAIL, inputs missing``). After 7bde435, ``make selftest`` on the
same build passed its 19 cases.

At 66d81da ``make signoff`` ran again in one piece on the same build, with
nothing rebuilt (the stages' content stamps were unchanged). Sign-off ended
SIGNOFF PASS with 31 checks passed and the recorded figures unchanged
(``runs/signoff.csv`` was written equal), and every project check passed, the
self-tests included (19 cases as expected). It took 84 minutes at 7 threads.

Continuous integration
======================

CI failed on d6174a0 after 718 s (exit 2). ``make ci`` runs its two parts with
``-j2``, and the flow's own make inherited the job slots, so that
``do-yosys-canonicalize``, ``do-yosys`` and ``do-1_synth`` ran side by side and
``do-1_synth`` found no ``1_2_yosys.v``. Under ``-j2`` the outcome depends on
which part holds the job slots when the flow starts; the local trial of c2b57f0
passed, and why it did was not traced. Since 66d81da every call of the flow
passes ``-j1``. A local CI trial of 66d81da (``.ci/run`` in a clean clone, empty
home folder, ``env -i``) passed in 13 minutes 6 seconds.

Not checked
===========

The clock network's share of the power was not measured again. The random
patterns that find the netlist difference are not a proof (review finding E5);
sign-off's equivalence check is.
