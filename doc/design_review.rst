==========================
Melitaea-ICS design review
==========================

The plan was reviewed against the requirements before design work started. Each
finding was shown with a concrete failing case, and the plan was then fixed. The
table keeps the result. The tests named are the testbench runs (``+test=...``),
the model tests (``test_...`` in ``tests/test_model.py``) and the flow and
sign-off runs recorded in ``runs/``.

First review of the plan
========================

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After ``rst_n`` the taps read the SRAMs' power-up content. From all
       ones, ``r`` = (2000, 0) gives (2047, 81), and the error stays in the
       loop after the first swap
     - high
     - Partial sums reset to zero, taps read zero until the first swap, a
       partial set is discarded, no correction streams before a phase
       reference, ``tap_late`` is armed at the first swap
     - ``+test=reset_clk``, ``+test=reset_both``, the gate-level runs from
       random and all-ones starts, the four-state Icarus run
   * - R2
     - Freeze held the swaps while estimates kept streaming, so sets queued
       up and each set took effect at ``m+5`` for good
     - high
     - Freeze streams zero corrections and swaps go on. No set waits past
       one strobe
     - ``+test=freeze``, with ``tap_effect_symbols`` = 2 after freeze clears
   * - R3
     - (511, 511) rotated by -pi/4 wraps to -302, (-512, 0) at ``P`` = pi
       wraps to +512, and a floored shift at step 4 never moves up by 15
     - medium
     - Each rotation saturates to +/-511, corrections round half up, and
       ``step`` acts as at most 4
     - ``+test=carriers``, ``+test=freeze``, ``test_full_scale_carriers`` and
       ``test_every_step``
   * - R4
     - One idle cycle in ``carrier_tvalid`` puts the write of word ``w`` and
       the read of word ``w+2`` in the same cycle
     - medium
     - The write waits one cycle in a holding register, and reads never wait
     - ``+test=carriers`` (random gaps)
   * - R5
     - The null symbol was undefined. Strobed, it is tracked as data.
       Unstrobed, ``tap_effect_symbols`` reads 2 or 3 at a frame boundary
     - medium
     - The null has no strobe, capture counts 2,552 samples from each strobe,
       and symbols are counted by strobes
     - ``+test=workload``, ``test_null_across_frame_boundary``
   * - R6
     - With a toggle handshake, two CONTROL writes and a pulse of ``rst_n``
       leave the ``clk`` copy at its default while CONTROL reads
       ``freeze`` = 1
     - high
     - A four-phase loop runs all the time and resends the held word. A
       second loop returns status, and the sticky flags live in ``hclk``
     - ``+test=reset_clk``, ``+test=reset_hclk``, each in all cycles of a
       loop transfer
   * - R7
     - A synchronizer on ``hresetn`` drops a write in the first cycle after
       reset, and the write still completes with OKAY
     - high
     - ``hresetn`` drives the ``hclk`` flops directly, released by the fabric
     - ``+test=reset_hclk``, ``+test=registers``
   * - R8
     - The cell ceiling of 66,000 lets synthesis pass at 99,000 cells
     - medium
     - Not adopted. The ceiling is twice the estimate on purpose, because
       synthesis settings alone move the count by half. ``LANES`` steers the
       size against 33,000 cells
     - run synth-sweep: 34,239 logic cells at four lanes against 33,000
   * - R9
     - The unit estimates give 26,400 cells at three lanes and 31,400 at four,
       so "nearest 33,000" picks four lanes, which the floorplan had no room
       for
     - high
     - The first synthesis decides. The outline, lane band and walk-enable
       load follow the chosen value, and the outline grows, never the density
     - run synth-sweep: 24,096, 29,209 and 34,239 logic cells at 2, 3 and 4
       lanes, so ``LANES`` = 4; run place-lanes4 placed it at 52.6 percent
   * - R10
     - An 80 um channel of 784 um holds 62,800 um2, against 63,000 um2 of
       capture and 105,000 um2 of carrier logic
     - medium
     - The symbol channel is at least 135 um. The carrier channel holds only
       word registers and the holding register, and the carrier datapath sits
       in the east column
     - density and congestion maps of the first placement (``runs/``)
   * - R11
     - With 0.5 ns of early SRAM clock and 0.96 to 1.01 ns of slow-corner
       hold, an input needs 0.51 ns from a flop that gives 0.36 ns
     - medium
     - The macros are clocked about 0.7 ns early, with hold buffers as the
       fallback
     - sign-off hold at both corners on all SRAM inputs
   * - R12
     - 3.4 + 4.8 + 0.25 ns is 8.45 ns, and 5 percent derate and 0.3 ns of
       port-register skew push it past 8.51 ns
     - medium
     - 4.3 ns inside, with each port register next to its pin
     - sign-off timing of the port paths, both corners, and the port skew
       script
   * - R13
     - A set that completes 1,000 cycles after its strobe swaps one strobe
       late and holds off the later sets, which all take effect at ``m+3``
       without a flag
     - high
     - A set that misses its due strobe is discarded with ``tap_late``.
       ``tap_tready`` is low only while a complete set waits
     - ``+test=late_taps``, ``test_late_case``
   * - R14
     - The step-0 sum reaches the head of the shift register at cycle 27,
       which leaves no slack for a pipeline register on its 1.5 to 2 mm route
     - medium
     - A 48-bit estimate register in lane 0 is loaded at step 0, and its route
       may be pipelined
     - ``+test=workload`` and ``+test=late_taps`` (samples at 28 to 29 cycles
       with non-zero taps, bit exact against the model), ``+test=throughput``
       for the 28-cycle interval, and sign-off timing (not run yet)

Second review of the plan
=========================

A second review worked the functional decisions of the fixed plan through
concrete cases and found five more faults.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The estimate is measured on the cancelled output and is the residual
       path. Turned whole into a tap set, it replaces the taps. With taps equal
       to the echo the residual is zero, the next set is zero, and the loop
       alternates
     - high
     - The block streams a correction scaled by ``step``, and the neighbour
       returns the taps in use during symbol ``m`` plus the inverse transform
       of the corrections of symbol ``m``
     - ``test_closed_loop_echo`` (three frames at each step), ``+test=workload``
   * - S2
     - A set that starts loading after strobe ``m+2`` and completes before
       ``m+3`` is not loading at any strobe and swaps at ``m+3`` without a flag
     - high
     - Each correction stream pushes its due strobe ``m+2``. A set swaps only
       at that strobe, and a set completing at or after it is discarded with
       ``tap_late``
     - ``+test=late_taps``, ``test_due_strobes``, ``test_late_case``,
       ``make tap-late``, ``make due-mark``
   * - S3
     - One wrong pi/4-DQPSK decision turns the replica of that carrier by a
       multiple of pi/2 for the rest of the frame. Its correction is large and
       wrong until the next phase reference
     - medium
     - The replica is aligned to the held estimate by the nearest multiple of
       pi/2, and the stored phase is corrected by the same amount
     - ``test_carrier_processor_matches_scalar``, ``+test=workload``
   * - S4
     - An overrun readout ended early with ``tlast``. The forward transform
       of a short packet gives carriers of no symbol, and they were tracked
       as data
     - medium
     - The readout always has 2,048 beats, zero after the overrun. Its tag is
       invalid, and the estimates hold until the next phase reference symbol
     - ``+test=overrun``, ``test_overrun_hold``
   * - S5
     - With ``freeze`` set before the first phase reference symbol, the held
       values that stream are the SRAM's power-up content
     - medium
     - No correction streams until a phase reference symbol has been
       processed, in full, with ``freeze`` clear
     - ``+test=freeze_first``

Found while writing the specification
=====================================

These cases came up while the specification was written from the plan and
the functional decisions.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The plan's height stack (30 + 2 x 191.34 + 135 + 60 + 2 x 64.36 + 20)
       sums to 756.40 um, not 796 um, so at a 1,200 um core the lane band is
       443.6 um and not 400 um
     - low
     - The specification derives the stack again, and the outline script
       computes it from the macro sizes. The error was on the safe side
     - outline log of the first floorplan (``runs/``)
   * - D2
     - A symbol in the pending slot is not checked for overrun. If a readout
       is stalled for about 6,100 ``rx`` samples and the pending symbol is the
       phase reference symbol, it is read out with part of the next symbol and
       a valid tag, writes its estimates from that data and ends the hold
     - low
     - No change in the block, because the neighbour has already broken the
       readout contract by then. The interface requires each readout within
       1,024 ``rx`` samples, which excludes both overruns and this case
     - ``+test=overrun`` (a readout held for 6,680 ``rx`` samples, the pending
       phase reference symbol read out with 318 samples of the next symbol
       and a valid tag, then tracked from), ``test_pending_symbol_overwritten``
   * - D3
     - A carrier group with no tag waiting gets strobe 0. Once referenced, its
       zero stream pushes due strobe 2 at any count. The set returned for it
       waits up to eight strobes, and the sets behind it are late
     - low
     - A group that finds the tag queue empty is dropped with no stream and no
       due entry, and ``hold`` is set until the next phase reference symbol.
       The interface still requires exactly one group for each readout
     - ``test_group_without_tag``
   * - D4
     - The registers are word accesses only, and other offsets read 0. A byte
       write to 0x01 can be read either as CONTROL or as an unmapped offset
     - low
     - ``haddr[7:2]`` selects the register and ``haddr[1:0]`` is ignored, so
       0x01 writes CONTROL. Offsets 0x10 to 0xFF are the unmapped ones
     - ``+test=registers`` (writes at 0x01 to 0x03 read back at 0x00, every
       word from 0x10 to 0xFC reads 0, and writes there leave CONTROL and
       STATUS unchanged)
   * - D5
     - A symbol cut short by ``tlast`` within its first nine carriers, followed
       at once by a tracking symbol, lets the follower read a memory word
       before the short symbol's write of it lands. Three or more such short
       symbols in a row can also overwrite a waiting word. The model has
       neither effect
     - low
     - ``carrier_tready`` is low for the 7 cycles after every ``tlast`` beat,
       so the short symbol's writes land before the next symbol's first read,
       no word waits when the next symbol starts, and the RTL follows the
       model. Such symbols still set ``carrier_order``
     - ``+test=overrun`` (a phase reference symbol ended after three carriers,
       a data symbol right behind it), the 7-cycle check in every run,
       ``test_short_symbol_then_tracking``
   * - D6
     - Each imaginary lane term adds two floored products, so every non-zero
       tap biases ``Q`` low by about 1/8 LSB. At ``step`` 0 the closed loop
       leaves about +8 LSB of DC on ``Q``, which no active carrier removes, and
       whole-signal cancellation stops near 16.5 dB
     - low
     - No change. The truncation of products to 16 bits is fixed by the
       requirements. The neighbour can remove DC in the front end
     - ``test_closed_loop_echo`` reports the cancellation with and without DC
   * - D7
     - A correction of ``T >> step`` has a resolution of 2^step LSB, so the
       steady cancellation falls from about 26 dB at ``step`` 0 to about
       15 dB at ``step`` 4 in the closed-loop model
     - low
     - No change. ``step`` trades noise on the corrections against this
       resolution, and the integration stays in the neighbour
     - ``test_closed_loop_echo``

Review of the clock structure
=============================

The clock structure of release 1.3 changes the architecture, so its plan (in the
specification, section Clocks, resets and modes) was reviewed in the same way
before the flow runs. The reviewer had only the requirements and the plan, and
recomputed its figures from the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A gate copy with a port-driven enable drove 8 flops directly, 35 to
       44 fF with wire, which gives 0.24 to 0.29 ns of slew at the slow corner
       and 0.15 to 0.19 ns at typical. Its clock pin, a port register, sat
       0.34 ns from its own flops
     - high
     - Such copies serve at most 4 flops within 40 um (about 18 fF) and stand
       behind a level buffer. Removing the gates from port registers would
       change the frozen RTL
     - Sign-off clock-pin slew at typical and port-register skew, the clock
       report's port-register skew, run route6-trunk
   * - C2
     - The planned 0.7 ns macro lead covers ``A_ADDR`` but not ``A_DIN`` and
       ``A_BM``, whose hold is up to 1.07 ns at the slow corner. With derate
       and the macro buffer, a path with no logic misses by about 0.12 ns
     - high
     - The lead is derived from the derated check (0.96 ns for a path with
       no logic). The script takes each macro's clock from the trunk stage
       that gives at least 0.8 ns, and hold repair pads the rest at the pins
     - Sign-off hold in both modes at both corners, run route6-trunk
   * - C3
     - The farthest branch point was given as capture's, but the north band
       west of the middle is farther, and the trunks need four stages, which
       puts the mean insertion near 2.4 ns on the estimate
     - high
     - Branch points are taken from the placed clusters, the clock nets are
       held to Metal4 and Metal5, and the tree is sized and balanced on their
       resistance. The longest trunks need three stages
     - Mean insertion in the clock report, runs k4 and route6-trunk
   * - C4
     - A balance set on the kit's default clock wire estimate (2.5 ohm/um)
       does not survive routing on upper metal, where long trunks speed up
       more than short ones, about 0.24 ns between the two port regions
     - high
     - Global routing keeps every clock net on Metal4 and Metal5, and the
       script estimates the clock wires on those layers
     - Port-register skew and insertion range in the clock report on the
       routed layout, run route6-trunk
   * - C5
     - The size limits gave up to 0.165 ns of slew at the slow corner, and a
       gate copy at 25 fF gives 0.173 ns, against a tree that is to meet
       150 ps
     - medium
     - Limits of 43, 82 and 170 fF for 0.15 ns, gate copies of 16 flops
       within 120 um (about 20 fF), ``sg13g2_buf_2`` as the level buffer
     - Sign-off clock-pin slew at typical and the electrical check, run
       route6-trunk
   * - C6
     - The walk enable into lane 3's gates and every north port path cross
       regions and share only the pin and a root buffer, so they see 5 percent
       derate on their whole clock paths, about 0.2 ns, not only on the trunks
     - medium
     - The specification states the derate on paths between regions. No
       change to the regions: one ``walk_control`` feeds four lanes, and the
       north band is a region of its own
     - Sign-off setup, and where the 20 worst paths part in the clock report,
       run route6-trunk
   * - C7
     - In scan shift, a chain step from an ``hclk`` flop to a ``clk`` flop
       would miss hold by about 0.7 ns at the slow corner
     - medium
     - No change. The stitcher gives ``clk`` seven chains and ``hclk`` the
       eighth, so no shift path crosses between the trees
     - Sign-off hold in shift mode and the scan shift simulation, run
       route6-trunk
   * - C8
     - Timing budgets still described the copies of 32 flops, the buffer that
       the tree builder skipped and the buffer copies after the tree
     - medium
     - The paragraph was replaced by a reference to the clock structure
     - This specification
   * - C9
     - The table of estimated figures held no figures
     - low
     - Filled from trial run k4 and the power estimate
     - This specification

Review of the release 1.4 ECO plan
==================================

The ECO plan (specification, section Release 1.4 ECO) was read against the
requirements, the floorplan, the clock structure and *Melitaea-ICS interface*
by a reviewer who had no part in it, after the first draft of the ECO scripts
and before any ECO run was judged.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The plan named no model, testbench or case change. No sample clamps
       before the first swap, since ``c = r`` then, and no listed run clamps
       after one, so mutants and coverage on ``clip_event``, ``sticky[4]``
       and ``ahb_hrdata[5]`` would go unseen, and so would the resets alone
     - high
     - Model and testbench patches in ``eco/``, a run that clamps I alone, Q
       alone and both, in bursts and singly, with a clearing write in the
       cycle of a carried event and each reset alone in mid-burst, and a
       STATUS[5] check at the end of every run
     - ``+test=registers +clip`` and every other run of the ECO's bench,
       its mutants and coverage, run eco-clip
   * - E2
     - A gated register placed at the mean of its whole unit, and clocked by
       any leaf of its clock, could load on the wrong enable, or land 100 um
       from its leaf and slow the other flops on it
     - medium
     - The plan now takes the clock net from the new netlist, so a gated
       register only joins a leaf of its own gate or a copy of it. Each
       register is placed at the median of the frozen signals that its cone
       reads, which is beside its gate's flops for the three gated ones
     - Sign-off equivalence (clock and enable of every register), clock-pin
       slew and hold, the clock report, run eco-clip
   * - E3
     - The 11 removed cells were thought to come from the two synthesized
       netlists, while the database also holds the flow's buffers, so more
       cells could drive nothing after the move
     - medium
     - The 11 are counted on release 1.3's database by the script's sweep,
       which removes every cell left driving nothing. The goal stays 11
     - Sign-off ``frozen`` figure ``cells_removed`` and its goal, run eco-clip
   * - E4
     - The estimate of rerouted nets left out the 72 operand bits of the two
       copied sums, the fourth clock leaf and the inputs of the removed cells,
       about 450 against 350
     - low
     - The operand bits, the fourth leaf and the removed cells' inputs are
       counted. With the shorter clamp test of trial e2 the estimate is 350
       and the goal 525
     - Sign-off ``frozen`` figure ``nets_rerouted`` and its goal, run eco-clip
   * - E5
     - Random patterns can miss a change that a rare input shows, about 5
       percent for a 10-literal condition, and such an endpoint would stay
       out of the patch
     - low
     - No SAT check was added. A missed endpoint fails sign-off's equivalence
       check of the patched layout, which is the proof
     - Sign-off ``equiv`` against the resynthesized netlist, run eco-clip
   * - E6
     - The plan said that four chains grow by one and that the ``hclk`` chain
       keeps every ``hclk`` flop, and took the neighbour's scan enable with
       no load check
     - low
     - Text corrected. Each register follows the nearest flop of the
       shortest chain on its clock, and takes the nearest scan enable net with
       fewer than 8 loads. Trial e2 had followed the nearest register on the
       same clock net, and the floorplan check failed on clk chains of 1,139
       to 1,141 flops
     - Scan shift simulation, floorplan check, sign-off hold in shift mode,
       electrical check, run eco-clip
   * - E7
     - The plan held every clock net ``dont_touch`` but rerouted four leaves,
       without saying on which layers or what the frozen clock tree then
       compares
     - low
     - The trunk variant's global-route settings are applied before the
       incremental route, so the leaves stay on Metal4 and Metal5. The four
       added sinks are listed under ``except`` of the frozen check
     - Sign-off ``frozen`` (``clock_tree``), run eco-clip

Review of the 125 MHz speed grade
=================================

A fresh review read the plan of the speed grade (specification, section
125 MHz speed grade, with the budget by path class, the synthesis and pipeline
changes and the clock structure of the grade) against the requirements and
the floorplan, before the RTL changes were committed. It recomputed the
budgets from the kit's Liberty and RC figures. Runs g1 to g6 are the grade's
trials in ``runs/grade125-trials.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The subtract has two terms, so carry-save trees do nothing for it, and
       its saturation waits for the top of a 23-bit carry chain. The class
       stays at -0.27 ns
     - high
     - ``cancel`` in ``sample_path`` takes the saturation and its sign from the
       clamp test of release 1.4, an 11-bit sum and a 3-bit sum, and the result
       from the same 11-bit sum. A correction outside 13 bits clamps to its own
       sign. Compared with the 23-bit form on 2 million random and 2.3 million
       grid operands before the change, with no difference
     - Every bench run (bit-exact against the model), ``+test=registers
       +clip``, sign-off ``equiv`` and ``rtl``, the slow-corner setup of
       ``rx_data`` to ``tx_tdata`` in trial g6 and at sign-off
   * - S2
     - The plan did not say that the reset synchronizer's copies are kept
       cells. Synthesis would merge them into one flop again
     - high
     - Each copy is an ``enable_register``, a kept ``sg13g2_dfrbpq_1``, inside
       ``reset_synchronizer``. Text corrected
     - The synthesized netlist of trial g6 (nine copies), ``+test=reset_clk``,
       ``+test=reset_both``, the scan shift simulation
   * - S3
     - Regrouping the port registers gains about 0.07 ns of derate on the
       carrier outputs, not 0.20 ns, and a port-cluster resize with no dead
       band could move the carrier's port registers earlier and take it back
     - medium
     - The post-route balance only makes an early port cluster later, by one
       cell size, with a dead band of 50 ps, so no port register is moved
       earlier. The port-register skew is checked as an outcome. The carrier
       outputs are judged on the trials' own paths
     - Trial g6 at global routing, sign-off slack and the port skew goal
   * - S4
     - The rule that moves a sink more than 600 um from its region's median
       would move the ``tap_`` port registers out of ``walk``
     - medium
     - The grade has no such rule. Every sink stays in its unit's region, and
       the port registers of each region have a cluster tree of their own
     - The clock script's region report in trials g5 and g6
   * - S5
     - Routing leaves and gate outputs on Metal2 and Metal3 raises their
       capacitance, which could push the gate copies over 0.15 ns of slew, and
       the via-stack reason for it was wrong
     - medium
     - No change to the routing, because release 1.4 already routed 79
       percent of its leaf wire on Metal2 and Metal3 (the global router
       applies the clock layers only to nets that drive no flop) and read
       141.6 ps of clock-pin slew at typical in sign-off. The wrong reason is
       removed and the measured lengths are given instead
     - Sign-off ``clocks`` (clock-pin slew at typical) and the project's clock
       report on the routed database
   * - S6
     - Trials k4 and k5 suggest that the 0.77 ns product delay gains only
       0.10 ns, perhaps because other registers share the delayed leaves or
       hold buffers sit on the long paths
     - medium
     - The delay moves only the 76 product registers to leaves of their own
       (``flow/product_skew.tcl`` stops on any other count). The k4 and k5
       figures are the worst path of the whole design, which was not a
       product path with the delay in. The class is read on its own in the
       trials at 8.0 ns
     - Trials g5 and g6 at global routing, sign-off setup of
       ``stage3_control`` to the products and hold into them
   * - S7
     - The crossing constraints stayed at 8.51 ns, longer than one period of
       the grade
     - medium
     - The SDCs bound the crossings and the reset ports to 8.0 ns, and the
       reset figures are restated at 8.0 ns
     - Sign-off ``crossings`` and ``exceptions``, ``+test=reset_clk``,
       ``+test=reset_hclk``
   * - S8
     - Each lane was already a region of its own, so the regrouping does
       nothing for the lane products
     - low
     - The regrouping is removed from that class's fix. The class rests on the
       Booth-coded multipliers and the post-route repair, with its figure from
       the trials
     - Trials g3, g5 and g6, sign-off setup of the lane products
   * - S9
     - The plan stated three different macro leads and overstated the read
       margin, with 6.45 ns in place of the Liberty's 6.64 ns
     - low
     - One derivation is kept, the 0.96 ns of section Clock structure, with
       hold buffers for what the 0.8 ns lead leaves. The read margin is given
       with 6.64 ns
     - Sign-off hold on ``A_DIN``, ``A_BM`` and ``A_ADDR`` at both corners,
       sign-off setup of the read paths
   * - S10
     - The Booth-coded netlist leaves utilization only 0.2 points inside the
       outline script's 2-point stop
     - low
     - Trial g3's netlist fills the frozen core to 50.4 percent, 1.6 points
       under 52, and the stop applies to the grade unchanged
     - The outline step of every build, the CI floorplan check

Review of the compact outline
=============================

A fresh review read the plan of release 1.6 (specification, section Compact
outline) against the requirements, release 1.5's run records and the locked
limits, with the figures of placement trial f2. It recomputed the stack, the
spare grid and the release tree from the kit's Liberty, and queried f2's and
run r24's placed databases. Trials f1 to f8 are in
``runs/compact-outline.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The outline script sized the lane band over the whole core width, where
       release 1.5's rule takes the tap span. By that rule the band needs
       338.3 um and the stack 1,019.7 um, more than the core's 975.24 um. In
       f2, 53 percent of lane 1 stood north of ``tap0_east``, and 242 nets
       crossed bank 0 through its 60 um gap, against 79 in r24
     - high
     - The north edge is given up. The die is 2:1 at the same area (2,231.52 x
       1,111.32 um), which holds release 1.5's stack with a lane band of 362.8
       um, checked over the tap span. Three trials at the north edge (f2, f3,
       f5) overflowed global routing, lane 1 spilling across the upper bank in
       each. The pins keep their order
     - Trials f6 to f8 (lanes under their banks, f8 with no overflow), the
       outline step's stack check, the floorplan check, sign-off ``routing``
   * - C2
     - The clock stage stopped with EST-0104, because the tree script changed
       nets after the parasitics estimate and before ``repair_design``
     - high
     - The trees are built first in the clock repair script, before the
       legalization and the first estimate
     - Trials f3 to f6 through global routing
   * - C3
     - The compact die is 2.48:1 where the requirements ask for about 2:1, the
       floorplan check's window was widened to pass it, and the start at 63.3
       percent departs from the requirements' 52 percent without saying so
     - medium
     - The 2:1 die answers the shape, and the check's window is back at 1.6 to
       2.4. The start at 63 percent is a decision: the locked die limit of the
       derivative leaves no room for 52 percent, which would need a core of
       2,913,900 um2. The specification says so
     - The floorplan check (outline and die), the outline step of every build
   * - C4
     - The routing argument rested on release 1.5's usage over a core 26
       percent larger. f2's placer estimated twice r24's overflow
     - medium
     - Outlines are judged by their own global routing, not by release 1.5's
       usage. The pair channel and the strip below bank 1 are kept free of
       cells, bank 0 has a 90 um gap and a 60 um east passage, and Metal2's
       adjustment is 0.3. f8 read no overflow
     - Trials f2 to f8 in the run record, the flow's global routing log of the
       release build
   * - C5
     - The one functional fix so far, the clip flag of release 1.4, added four
       scan registers, one of them on ``hclk``. f2's spares held one
       ``hclk`` flop, none in scan, and only ``sg13g2_buf_4`` for a hold
       delay (0.07 ns at the fast corner)
     - medium
     - Each group holds two scan flops (``sg13g2_sdfrbpq_1``), added before the
       chains are stitched so that they join the chain of their clock, and an
       ``sg13g2_dlygate4sd3_1`` (0.27 ns). The group nearest the ``hclk``
       registers takes ``hclk`` for its two flops
     - The spare check (mix, scan pins, clocks), the scan shift simulation and
       the floorplan check's chains
   * - C6
     - f2 left the eight version ties without supply connections, since
       ``global_connect`` skips dont_touch cells, and nothing in the flow
       noticed
     - low
     - The grid script releases the ties before ``global_connect``, and the
       supply check stops the flow on any cell with a supply pin on no net.
       It was seen to fail on a copy of trial f5's grid database with one
       tie's VDD pin taken off its net
     - The supply check of every build, sign-off ``grid`` and ``lvs``
   * - C7
     - 66 spare cells stood in soft blockages: the SRAM pin mouths and the gap
       where ``clk`` enters
     - low
     - The spare grid skips every blockage, soft ones included
     - The spare check's distance on the final database
