=====================================================
closure-trials: clock gates, SRAM pins and placement
=====================================================

These trial runs judged the fixes for the misses of route2-lanes4 at the clock
tree and at global routing, each in a folder of its own, before the third pass.
Trials e1 to e3 ran the frozen RTL of route2-lanes4. Trial e4 ran the RTL with
the D5 fix and the detect products in stage 4, and the flow of commit d392b37,
which is what the third pass runs.

What each trial changed
=======================

Every trial copies each clock gate per group of flops after global placement
(``flow/clock_gates.tcl``), fixes the SRAM read and write data registers at the
macro pins (``flow/anchors.tcl``), buffers every other driven SRAM input at its
pin (``flow/sram_buffers.tcl``) and moves flops with output nets over 200 um to
drive 2 after the tree.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate groups
     - Other changes
   * - e1a
     - 24 flops within 200 um
     - channel above both upper tap macros blocked; SRAM input buffers held by
       ``dont_touch``
   * - e2a
     - 32 within 300 um
     - SRAM input buffers held by ``dont_touch``
   * - e1b
     - 24 within 200 um
     - none
   * - e2b
     - 32 within 300 um
     - none
   * - e3
     - 32 within 300 um; port-driven gates 8 within 80 um
     - ``CTS_BUF_DISTANCE`` 200
   * - e4
     - as e3
     - port-driven gates drive their flops through one buffer that the tree
       builder skips; clock buffers split by the place of their loads; tap
       bank registers left free; new RTL

Results
=======

Setup and hold are from the flow's repair after the tree, on placement
parasitics. Insertion delay, gates, port-register skew and clock-pin slew are
from ``scripts/clock_report.tcl`` at the slow corner in func mode and from an
OpenSTA run at the typical corner, both on the placement estimate of the tree
database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup after the tree
     - Gates after copying
     - clk insertion, mean
     - Port-register skew
     - Clock-pin slew, typical
     - Global routing
   * - route2-lanes4
     - -0.19
     - 129
     - 3.228 (final, extracted)
     - 0.795 (final, extracted)
     - 219.5 ps (sign-off)
     - no overflow; -0.440 after repair
   * - e1a
     - -0.441
     - 693
     - not run
     - not run
     - not run
     - not reached: hold repair stopped with RSZ-3009
   * - e2a
     - +0.122
     - not recorded
     - not run
     - not run
     - not run
     - not reached: RSZ-3009
   * - e1b
     - +0.11
     - 706
     - 3.575
     - 0.776, 3 gates over
     - not run
     - overflow cleared in extra iterations; -1.676 after repair
   * - e2b
     - +0.12
     - 521
     - 3.228
     - 0.566, 1 gate over
     - 481.9 ps, 35 pins over
     - failed with GRT-0116 after repair; -1.239 after repair
   * - e3
     - +0.11
     - 535
     - 3.144
     - 0.540, 3 gate copies over
     - not run
     - not run
   * - e4
     - +0.12
     - 533
     - 3.303
     - 0.354, none over
     - 69.2 ps, none over
     - overflow cleared in 14 extra iterations; -0.710 after repair; passed

Causes and fixes
================

Blocking the channel above ``tap0_west`` (e1a) moved the carrier datapath
away from its read pins, as in the first try of route2-lanes4, and left setup
at -0.441 ns after repair. The blockage was dropped again.

The SRAM input buffers were first held by ``dont_touch``, so that repair could
not remove them. Hold repair then had no load to buffer in front of them, and
``insert_buffer`` stopped with RSZ-3009 on ``u_tap_bank.write_field[0]``. The
buffers are now left free. Repair only removes one where it speeds a path.

The tree builder puts at least two buffer levels below every clock gate, so
groups of 8 (e3) still left the port-driven gates 0.54 ns ahead of the port
registers. In e4 each copy of a port-driven gate drives its flops through one
``sg13g2_buf_8``, and both nets are on the tree builder's skip list, so the gate
is balanced as a sink. The skew fell to 0.354 ns.

In e2b, 35 flops on level buffers of the register tree saw up to 482 ps of slew
at the typical corner. Such a buffer drove stray flops up to 900 um away. The
split after the tree now groups every buffer's loads by place and moves or
copies the buffer to each group. On the e2b tree this left a worst clock-pin
slew of 57 ps.

e2b failed global routing with overflow over ``tap0_east`` (vertical capacity 0).
The overflow nets were the sample path's correction registers and two of their
gate copies' clock nets, which crossed the macro. The tap banks' 48 read
registers each, fixed in the rows just below the macros, had taken the rows
that the correction registers used in route2-lanes4. The tap banks are left
out of the anchoring from e4 on, since their read data never broke a limit.

Setup read at global routing was about 1.1 to 1.5 ns worse than after the
tree in e1b and e2b, against 0.25 ns in route2-lanes4. In e2b the worst path was
the carrier processor's detect path again (-1.239 ns). The RTL now registers the
detect products in stage 4 (e4).

Not run
=======

No trial ran detailed routing to the end. The detailed routing of e1b and of e4
was stopped to free cores for the third pass, which runs e4's inputs and gave
the same figures as e4 through global routing (route3-lanes4).
