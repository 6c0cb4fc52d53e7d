==============================================================
eco-clip: release 1.4, the output clip flag as a functional ECO
==============================================================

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
