==========================
Melitaea-ICS specification
==========================

Design
======

Melitaea-ICS is the on-channel feedback canceller of a DAB gap-filler. Because
the repeater transmits on the frequency it receives, part of its output returns
to the receive antenna. You feed the block with the received samples on ``rx_``
and take the cancelled samples from ``tx_``. A replica of the leakage is
subtracted from each received sample. The replica comes from a transposed-form
complex FIR over the block's cancelled output, because the front end between
``tx_`` and the antenna adds only gain and delay, and the tap set absorbs both.

The block is hardened flat on IHP SG13G2 as one level, ``melitaea``, which is
also the top module. The compute clock runs at 125 MHz (the speed grade of release 1.5, see
125 MHz speed grade) and the samples arrive
at 4.096 MS/s, so one sample is accepted at most every 28 cycles. The FIR is
split across ``LANES`` parallel MAC lanes of 24 taps each. Each lane takes the
same broadcast sample and walks its 24 taps in 24 cycles, one per cycle.

The taps are kept up to date by a loop through the neighbouring transform
block:

.. code-block:: text

   rx_ ----> subtract --+-----------------------------------------> tx_
                ^       |
                | S     +--> broadcast x --> MAC lanes (LANES x 24 taps)
                |       |                        |      ^
                +-------(------------------------+      | active bank
                        |                           tap bank <----- tap_
                        +--> half-band 2:1 --> symbol ring -------> symbol_

   carrier_ --> carrier processor --------------------------------> estimate_

The capture unit decimates the cancelled signal 2:1 and keeps the last symbol
in a ring. Once symbol ``m`` is complete, its 2,048 useful samples are read out
on ``symbol_``. The neighbour's forward transform returns them as carriers on
``carrier_``. The carrier processor measures the residual feedback path on each
carrier and streams a correction on ``estimate_``. The neighbour adds the
inverse transform of the corrections to the taps that were in use during symbol
``m`` and returns the result on ``tap_``. The new set is loaded into a shadow
bank and swapped in at the strobe that starts symbol ``m+2``.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Drives
   * - ``clk``
     - 125 MHz
     - 8.0 ns
     - the SRAMs and the whole datapath
   * - ``hclk``
     - 50 MHz
     - 20 ns
     - the AHB-Lite registers and their end of both crossing loops

The two clocks are asynchronous. Both enter on the south edge. Every register
bank of four or more bits that has a load enable sits behind a ``clock_gate``
wrapper around ``sg13g2_slgcp_1``. Single flops and registers that load in every
cycle use the plain clock. The test enable of each gate is ``test_mode``, and it
is also held high while the gate's own clock domain is in reset, so that gated
registers see clock edges during reset. The data registers of the ``rx_`` and
``tx_`` ports have no load condition other than their gate, so with
``test_mode`` high they load in every cycle. *Melitaea-ICS interface*, section
Scan and test, gives what you then see at the ports. The flow replaces all
flops with scan flops and stitches them into eight chains between
``scan_in[7:0]`` and ``scan_out[7:0]``, mixing the two clock domains.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_enable``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 125 MHz, ``hclk`` 50 MHz
   * - ``shift``
     - 1
     - 1
     - all clock ports at 25 MHz (40 ns)

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and released
through ``reset_synchronizer``, three flops, which ``test_mode`` bypasses so
that the tester owns the reset. The first stage feeds only the second, and the
second feeds the third stage that resets the domain and one copy of that stage
for the clock gates' test enables of each region, so every copy changes in the
same cycle. ``hresetn`` resets the ``hclk`` domain and drives the
``hclk`` flops directly. The fabric releases it synchronously to ``hclk``, as
AMBA requires. A synchronizer there would hold the registers in reset through
the first AHB transfer, which AHB-Lite cannot stall.

Each reset clears only the domain of its clock, and the loops between the
domains recover the other side within one round trip. No port accepts a
transfer while the logic behind it is in reset. Note that the output feeds
the FIR's input, so an undefined tap or partial sum after reset would stay in
the loop. The reset state is therefore part of this specification and of the
model. After ``rst_n`` the partial sums and the estimate are zero and all taps
read as zero until the first swap, which gives ``c = r``.

The minimum reset lengths are 4 ``clk`` cycles for ``rst_n`` and 2 ``hclk``
cycles for ``hresetn``. Both resets assert asynchronously, so the flops do not
need these lengths to clear. The lengths keep the request or acknowledge that a
reset drops low long enough for the synchronizer of the other domain to see it.
With the three release cycles, ``rst_n`` at its minimum keeps the ``clk`` end of
both loops idle for 7 x 8.0 = 56 ns, more than two ``hclk`` periods.
``hresetn`` at its minimum lasts 40 ns, more than four ``clk`` periods. Shorter
pulses are not verified. What each reset does at the ports, in reset and in the
first cycle after it, is given in *Melitaea-ICS interface*, section Resets.

Clock structure
---------------

The ``clk`` tree is built by the flow's own script from this plan, and the tree
builder only builds the small ``hclk`` tree. A register of ``clk`` sees these
levels from the pin, with a third cluster level in the widest regions and no
leaf below a gate whose enable comes from a port:

.. list-table::
   :header-rows: 1
   :widths: 18 34 30 18

   * - Level
     - Cell
     - Load
     - Delay at slow (ns)
   * - root
     - ``sg13g2_buf_16`` at the pin, one for the branches on each side of the
       spine
     - first trunk stages, up to 8
     - 0.19
   * - trunk
     - ``sg13g2_buf_16``, at most 1,000 um apart
     - next stage and wire
     - about 0.12 to 0.2 a stage
   * - branch
     - last trunk stage, at the branch point
     - the region's upper clusters and macro buffers, up to 8 (the kit's
       fanout limit)
     - 0.15 to 0.3
   * - clusters
     - two levels, sized by load
     - 8 buffers within 900 um, then 8 sinks within 200 um
     - 0.2 each
   * - gate or level
     - gate copy (``sg13g2_slgcp_1``) or level buffer (``sg13g2_buf_2``)
     - two leaves, about 20 fF
     - 0.25
   * - leaf
     - sized by load
     - up to 8 flops within 80 um
     - 0.2

Each buffer is the smallest whose load, its pins and a Steiner estimate of its
wire, stays within what gives 0.15 ns of output slew at the slow corner from a
0.1 ns input: 43, 82 and 170 fF for ``sg13g2_buf_2``, ``_4`` and ``_8``, and
``sg13g2_buf_16`` above. The large cells then stand where the wire is long and
the small ones at the 8,000 flop pins, which switch most. Release 1.2 used
``sg13g2_buf_16`` throughout.

Every clock gate is copied after global placement, once for each group of at
most 32 of its flops within 300 um. The clock script splits these groups again
into copies of at most 16 flops within 120 um, each driving two leaves of at
most 8 flops within 80 um. The gate then drives about 20 fF, within the 21.5 fF
at which its output slew reaches 0.15 ns at the slow corner. Flops that load in
every cycle stand behind a level buffer and leaves of their own, grouped by
unit, so that they are as deep as the gated flops beside them.

A gate whose enable comes from a port is a port register in its own right,
because a port path ends at its enable. Its copies serve at most 4 flops within
40 um (about 18 fF) without a leaf, and each stands behind an
``sg13g2_buf_1`` level buffer. The gate's clock pin is then about 0.25 ns ahead
of its flops, where a gate with leaves would be 0.47 ns ahead.

The sinks of the upper tree are the gate copies, the level buffers and the
macro clock pins. They are sorted into regions by what talks to what, so that
the worst paths of each class share their clock down to one branch. Every port
register stays in its unit's region, and no sink moves to another region by its
distance:

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - Where
   * - ``walk``
     - ``walk_control``, ``tap_bank`` with its ``tap_`` port registers, the
       four lanes, and the four tap macros
     - lane band, tap banks, east column
   * - ``sample``
     - ``sample_path`` with its ``rx_`` and ``tx_`` port registers
     - east column and north band
   * - ``carrier``
     - the carrier processor with its ``carrier_`` and ``estimate_`` port
       registers, ``reference`` and ``previous``
     - carrier channel, east column, north band
   * - ``capture``
     - capture and readout with the ``symbol_`` port registers,
       ``symbol_i`` and ``symbol_q``
     - west channel and north band
   * - ``registers``
     - the ``clk`` side of ``registers`` and the reset synchronizer's three
       stages
     - south, west of the tap banks

Each copy of the reset release for the clock gates' test enables joins the
region of the gates that it serves (``sample``, ``walk`` for the walk control,
the taps and the lanes, ``capture`` and ``carrier``), so that the release and
the test enables that it reaches share their clock down to that region's
branch. Run r16 clocked the copies in ``registers`` and four of its 20 worst
setup paths parted at the root.

Each region's sinks are grouped into clusters of 8 within 200 um, and the
clusters into groups of 8 within 900 um. A region whose upper groups still
exceed what its branch can drive, which happens for ``walk``, ``carrier`` and
``capture``, gets a third level grouped by count. The sinks that serve port
registers are kept apart and get a cluster tree of their own below the
region's branch, as deep as the rest of the region and ending in one buffer,
so that the port registers' arrival can be set apart from the region's. The
port registers are those that sign-off counts: the registers at the end of a
timed path from an input port and those that launch a path to an output port.
Until run r18 the flow's list left out the second kind (71 registers), and the
port clusters were balanced to a mean 0.2 ns before sign-off's. The
branch drives at most 8 loads: the upper groups, the port cluster and one
``sg13g2_buf_8`` for the region's macros.

Each branch has a trunk of its own from its root buffer. All trunks run up a
spine at the ``clk`` pin's x (1,650 um), through the gaps between the tap
macros and the channel east of the carrier pair, and turn along the row of
their branch point, the centroid of the region's upper clusters and macros.
Every trunk starts with the stage count of the longest, 1,000 um a stage. The
script then measures the mean clock arrival at each region's registers and
gives each region that is early by more than half a stage the stages it lacks,
on the same route, for at most five rounds. A region with fewer cluster levels
or a shorter trunk so gets more, shorter stages.

The stage length is set by the mean insertion delay. Run r17, with 700 um a
stage, read 2.186 ns at the latest region on the routed extraction, and the
ECO's balance brings the other regions to the latest, so the mean follows it.
Three stages of 700 um and three cluster levels put nine cells between the pin
and a register at about 0.23 ns each. Two stages of up to 1,000 um reach the
farthest branch about 0.07 ns sooner on the placement estimate. Run r18 also
let a branch drive 16 loads, which spared ``capture`` its third level, and read
a mean insertion of 1.997 ns in the clock report, but its capture branch drove
10 loads against the kit's fanout limit of 8 and failed sign-off's electrical
check, so the branch stays at 8 (run record route8-grade125).

The port clusters are then brought to the mean arrival of all registers of
``clk``, from which sign-off measures each port register (its port-register
skew). Runs r17 to r19 brought them to the port registers' own mean instead,
which stood 0.17 to 0.26 ns before the registers' mean, and failed sign-off's
limit of 0.5 ns at 0.626, 0.625 and 0.543 ns. Each
round moves the cluster farthest from that mean, if it is more than 80 ps off,
by one step: an early cluster gets one more ``sg13g2_buf_2`` in front of it,
and a late one loses such a buffer or else takes its input from one trunk stage
earlier. The band is half a step, so that no cluster swings across the mean.

The first round of the post-route ECO measures the regions once more on the
routed extraction, in four steps:

- A region whose registers arrive more than 40 ps before the latest region gets
  its last trunk stage one size smaller, and up to two more stages in front of
  it if it is still 120 ps early. A region's arrival is the mean of the
  registers that take its clock as planned: the 76 stage-4 product registers,
  clocked about 0.8 ns late on purpose, are left out, because counted in they
  made carrier the latest region by 0.036 ns and took the mean insertion over
  2.0 ns in trial r20 (run record route8-grade125).
- A port cluster more than 50 ps before the mean of all registers gets its top
  buffer one size smaller, or a ``sg13g2_buf_2`` in front of it.
- A port cluster more than 0.1 ns after that mean loses the delay buffers in
  front of its top buffer, one at a time, or else gets a larger top buffer,
  while each step brings it nearer.
- A port flop still more than 0.15 ns before the mean gets a cell of its own in
  front of its clock pin: a ``sg13g2_buf_1`` or one of the delay cells
  ``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1``, the one that brings it
  nearest the mean without passing it by more than 0.15 ns. A cluster balanced
  on its mean leaves its ungated registers early, because they stand below a
  level buffer, which is faster than the gate above the gated ones
  (``tap_tready`` stayed 0.453 ns early in trial r20).

A smaller cell fits where the larger stood, and a new cell is placed by the
ECO's legalizer next to its load; the nets of every changed cell are routed
again. The round's timing repair runs after the balance, on the new clock
arrivals.

The ECO's ``repair_design`` counts an antenna diode as a load, and sign-off
counts it as capacitance only. A net that is over the fanout limit of 8 only
with its diodes counted is held (dont_touch) while ``repair_design`` runs, and
released for the timing repair. Without the hold, run r21 put a new
``sg13g2_buf_1`` in front of one such net's 4 loads and 6 diodes in each round,
and lost 0.79 ns of setup in two rounds (run record route8-grade125).

A path between regions shares only the pin and a root buffer, so it sees the
difference between the two regions' mean arrivals, the spread within each, and
5 percent derate on both clock paths from the pin, about 0.2 ns at the slow
corner. A path within a region shares its clock down to the branch, and sees
the derate only below it, about 0.1 ns.

A macro's clock pin has its own ``sg13g2_buf_4`` at the pin, and the macros of
a region share one ``sg13g2_buf_8`` in front of these. The script takes that
buffer's input from the lowest stage of the region's trunk that puts every
macro of the region 0.8 ns or more ahead of the mean arrival at the registers. The macros' hold on
``A_DIN`` and ``A_BM`` is up to 1.07 ns at the slow corner. With the hold
uncertainty, 5 percent derate on a 1.8 ns clock path and on the launching
flop's 0.36 ns clock to output, a path with no logic needs a lead of

.. code-block:: text

   0.10 x 1.8 + 1.07 + 0.05 - 0.95 x 0.36 = 0.96 ns

so the lightest input paths still need up to 0.16 ns of hold buffers, which
the flow's hold repair inserts at the macro pins. A larger lead would take the
same time from the paths into the macros' address and data pins. The same lead gives the read path its margin
(see Timing budgets).

The clock nets that drive no flop (trunks, branches, clusters and the inputs of
gates and level buffers) are routed on Metal4 and Metal5. Both layers carry
under a tenth of the signal demand at global routing, and their resistance,
0.63 and 0.68 ohm/um, is a quarter of the kit's default clock wire estimate.
The global router gives the clock layers only to such nets, so the leaf nets,
about 55 um each, route like signals, mostly on Metal2 and Metal3 (see 125 MHz
speed grade). The script estimates every clock wire on Metal4 and Metal5, which
is exact for the long nets and differs by a few picoseconds on a leaf.

The tree holds one named delay. The 76 stage-4 product registers of the
carrier processor capture its longest stage, the read-field select and the
multipliers, and launch into stage 5, which only sums two products and takes
their sign. Each of their leaf nets gets an ``sg13g2_dlygate4sd3_1`` and an
``sg13g2_buf_8`` in front of the registers, which clock them 0.77 ns later at
the slow corner (trial k5, placement estimate). With the trunk, global routing
read -0.042 ns on the product paths without this delay and +0.058 ns with it
(trials k4 and k5).

The ``hclk`` tree is the tree builder's, from the ``hclk`` pin to the seven
gates and two level buffers of ``registers``, with ``sg13g2_buf_4`` and
``_8``. The crossings between the clocks are timed with
``-ignore_clock_latency``, so its insertion delay does not enter them.

These figures are estimates from the placed tree of trial k4, with the clock
wires on Metal4 and Metal5 (run clock-trunk-trials in ``runs/``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Release 1.2, signed off
   * - mean ``clk`` insertion at the slow corner
     - 1.81 ns (1.56 to 2.01 ns)
     - 3.13 ns
   * - port-register skew at the slow corner
     - 0.23 ns
     - 0.42 ns
   * - macro clock pins ahead of the registers' mean
     - 0.75 to 0.91 ns
     - 0.5 to 0.9 ns
   * - clock buffers, gate copies
     - about 2,660, 1,230
     - 3,640 (2,920 of them ``sg13g2_buf_16``), 537
   * - clock network power at the workload
     - about 19 mW
     - 45.2 mW

The power estimate scales sign-off's 45.2 mW for release 1.2 by the ratio of the
clock group's power in the flow's own power report, with default activity, on
the two placed trees (18.6 against 43.3 mW). The rest of the block drew
28.7 mW in release 1.2, so the block is expected near 48 mW.

Ports
=====

The wide interfaces are AXI4-Stream on ``clk`` and face the north edge.
Complex words carry I in the low half and Q in the high half. Field layouts and
handshakes are in *Melitaea-ICS interface*.

.. list-table::
   :header-rows: 1

   * - Interface
     - Direction
     - Payload
     - Edge
   * - ``rx_``
     - in
     - ``tdata[23:0]``, ``tuser[1:0]``
     - north
   * - ``tx_``
     - out
     - ``tdata[23:0]``
     - north
   * - ``symbol_``
     - out
     - ``tdata[23:0]``, ``tlast``
     - north
   * - ``carrier_``
     - in
     - ``tdata[19:0]``, ``tuser[10:0]``, ``tlast``
     - north
   * - ``estimate_``
     - out
     - ``tdata[19:0]``, ``tlast``
     - north
   * - ``tap_``
     - in
     - ``tdata[23:0]``, ``tlast``
     - north
   * - ``ahb_``
     - AHB-Lite subordinate on ``hclk``
     - 32-bit data, 8-bit address
     - south
   * - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - in
     - one bit each
     - south
   * - ``test_mode``, ``scan_enable``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chains are stitched by the flow, ``scan_out`` is tied low in RTL
     - south

Each port is registered next to its pin, ``tready`` outputs included. Input data
and valid pins go straight to flops. Because ``tready`` also comes from a flop,
each input keeps room for a beat that arrives in the cycle after it lowers
``tready``. There are two exceptions. The ``tready`` register of ``rx_`` takes
``rx_tvalid`` from the pin and falls in the cycle after a transfer, and that of
``carrier_`` takes ``carrier_tvalid`` and ``carrier_tlast`` from the pins. An
output's ``tready`` input may feed one level of enable or multiplexer logic into
the output register, because AXI needs the transfer decision in the same cycle.
No combinational path runs from an input port to an output port.

Number formats
==============

The Python model (``model/canceller.py``) and the RTL must match bit for bit at
the ports. The rules below, with those of section Carrier processor, fix each
port value. ``>>>`` is an arithmetic shift and ``floor`` rounds towards minus
infinity.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Format and rule
   * - sample ``r``, ``c``
     - 12-bit two's complement, I and Q
   * - cancelled sample
     - ``c[n] = sat12(rne((8 * r[n] - S[n]) / 8))`` per component. ``rne``
       rounds to nearest with ties to even, ``sat12`` clamps to [-2048, 2047].
       This is the only rounding on the sample path
   * - estimate ``S``
     - 24 bits per component, in eighths of a sample LSB. ``S[n+1] = s'[0]`` of
       the walk of ``x[n]``. ``S = 0`` after ``rst_n``
   * - broadcast operand ``x``
     - ``x[n] = min((c[n] + 2) >>> 2, 511)`` per component, 10 bits
   * - tap ``h``
     - 12-bit two's complement, value ``H / 2048``. All taps read as zero while
       ``taps_valid`` is clear
   * - product
     - 22-bit product truncated to 16 bits: ``p_rr = floor(Hr * Xr / 64)``,
       ``p_ii = floor(Hi * Xi / 64)``, ``p_ri = floor(Hr * Xi / 64)``,
       ``p_ir = floor(Hi * Xr / 64)``
   * - lane term
     - real ``p_rr - p_ii``, imaginary ``p_ri + p_ir``, 17 bits, exact
   * - partial sum ``s[t]``
     - 24 bits per component, exact (96 terms of 17 bits cannot overflow it).
       For ``t`` = 0 to ``TAPS-1``, ``s'[t] = term(h[t], x) + s[t+1]`` with
       ``s[TAPS] = 0``. Zero after ``rst_n``
   * - half-band output
     - ``y[n] = -c[n] + 9 c[n-2] + 16 c[n-3] + 9 c[n-4] - c[n-6]``,
       ``d = sat12((y + 16) >>> 5)`` per component (round half up). History
       is zero after ``rst_n``
   * - carrier ``Y``
     - 10-bit two's complement, I and Q
   * - estimate ``E``, replica ``T``
     - 10 bits, saturated to [-511, 511] by ``sat511``
   * - stored previous carrier
     - ``Y >>> 1``, 9 bits, with the replica phase in units of pi/4, 3 bits
   * - rotation ``rot(Y, phi)``
     - ``Y * exp(-j phi pi/4)``. First ``u = Y * (-j)^(phi >>> 1)``, exact in 11
       bits, using ``(a + jb)(-j) = b - ja``. For odd ``phi``,
       ``vr = ((ur + ui) * 181 + 128) >>> 8`` and
       ``vi = ((ui - ur) * 181 + 128) >>> 8``, else ``v = u``. The result is
       ``sat511(v)``
   * - correction ``D(T)``
     - ``sat511((T + (step > 0 ? 1 << (step - 1) : 0)) >>> step)`` per component
       (round half up)

Units
=====

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Estimate (cells)
   * - ``sample_path``
     - rx port register, subtract with rounding and saturation,
       tx register, broadcast operand, strobe counter
     - 600
   * - ``walk_control``
     - 28-cycle schedule, registered walk enable (one copy per lane), tap read
       address
     - 300
   * - ``mac_lane`` x ``LANES``
     - tap register, four 10 x 12 products, lane term, 24-entry partial-sum
       shift register, boundary register, estimate register in lane 0
     - 4,000 to 6,000 each
   * - ``tap_bank``
     - four 64x64 SRAMs, loader with bit masks, due queue, bank select, swap
     - 1,500
   * - ``capture``
     - half-band decimator, ring in two 512x64 SRAMs, readout, tag queue push
     - 3,000
   * - ``carrier_processor``
     - tag queue, phase reference, differential detection, replica, alignment,
       correction stream
     - 5,000
   * - ``registers``
     - AHB-Lite registers and both crossing loops
     - 1,000
   * - wrappers
     - ``sram_512x64``, ``sram_64x64``, ``clock_gate``, ``synchronizer``,
       ``reset_synchronizer``
     -

These estimates add up to about 26,000 cells at three lanes and 31,000 at four,
against the block estimate of 33,000. ``LANES`` (2 to 4) is the only sizing
parameter and ``TAPS = 24 * LANES``. The first synthesis (run synth-sweep in
``runs/``) gave 24,096 logic cells at two lanes, 29,209 at three and 34,239 at
four, buffers and ties aside. Four lanes come nearest 33,000, so ``LANES`` is 4
in the hardened block: 96 taps, an echo span of 23.4 us. The outline, the lane
band and the load of the walk enable are sized for four lanes.

FIR walk
========

Sample ``n`` is accepted in cycle 0, the cycle in which ``r[n]`` is in the input
register. ``rx_tready`` is raised when 28 cycles have passed since the last
acceptance and the tx output register is free or being emptied. With ``rx_``
offered every cycle and ``tx_tready`` high, the interval is exactly 28.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - ``r[n]`` in the input register, subtract with ``S[n]``
   * - 1
     - ``c[n]`` in the tx output register (sample latency 1)
   * - 2
     - ``x[n]`` in each lane's broadcast register, tap word 0 in the tap
       registers
   * - 3
     - products of step 0
   * - 4 + s
     - step ``s`` sums and shifts, ``s`` = 0 to 23. Lane 0's step-0 result
       (``S[n+1]``) is loaded into the estimate register in cycle 4
   * - 27
     - last shift
   * - 28
     - earliest acceptance of sample ``n+1``

Lane ``j`` holds taps ``24j`` to ``24j+23``, and step ``s`` handles tap
``24j+s``. At step 23 a lane adds the old first entry of lane ``j+1``, which its
boundary register captured at step 0. The last lane adds zero. The estimate
register exists because the step-0 sum would reach the head of the shift
register only at step 23. Loaded at step 0, it is ready more than 20 cycles
before the subtract needs it, and its long route to ``sample_path`` can take a
pipeline register.

All partial-sum entries move at each step. One registered walk enable per lane
therefore gates all flops of the lane (4,608 partial-sum flops at four lanes). It
acts in the cycle after it is set, through clock gates of at most about 150
flops each, and never through a data multiplexer. An assertion in ``mac_lane``
checks that all entries move in the cycle after the enable is set. Tap reads do
not depend on data and are issued ahead of their step. The walk of sample
``n+1`` starts no earlier than cycle 32, after the last shift at cycle 27.

Tap bank and swap
=================

Bank 0 is ``tap0_west`` with ``tap0_east`` and bank 1 is ``tap1_west`` with
``tap1_east``. Word ``s`` (0 to 23) holds step ``s`` of all lanes. The east
macro holds lanes 0 and 1 at bits [23:0] and [47:24], the west macro lanes 2 and
3 at the same bits. Unused bits are written as zero and masked. Only the active
bank is read.

``strobe_count`` is a 4-bit counter, reset to 0 and incremented when a sample
with ``rx_tuser[0]`` set is accepted. The symbol that starts at that strobe has
number ``m``, the count after the increment (modulo 16). The null symbol has no
strobe, and symbols are counted by strobes only.

The carrier processor pushes ``due = m + 2`` (modulo 16) into a four-entry due
queue when it offers the first correction of symbol ``m``. A push into a full
queue is dropped. The loader accepts taps while no complete set waits. Tap
``t`` of a set is written to the shadow bank, word ``t mod 24``, lane
``t div 24``, by a masked write. Taps past ``TAPS-1`` are not written. At the
tap that carries ``tlast`` the loader decides:

.. list-table::
   :header-rows: 1

   * - Case at ``tlast``
     - Outcome
   * - count differs from ``TAPS``
     - set discarded, ``tap_length`` event, head due entry popped if any
   * - count is ``TAPS``, queue empty
     - set discarded, ``tap_late`` event if armed
   * - count is ``TAPS``, head entry ``d`` already reached
     - entry popped, set discarded, ``tap_late`` event if armed
   * - count is ``TAPS``, ``d`` not yet reached
     - entry popped, set waits with due strobe ``d``, ``tap_tready`` low

``d`` is reached once its strobe has been accepted, however long ago. A strobe
accepted in the same cycle as the last tap counts after it, so that set still
swaps in at the strobe. Because ``d`` is only 4 bits wide, each symbol carries a
reached mark from its completion to its due entry. Every register that holds
the symbol on the way (the capture's waiting, pending and readout registers and
tag, the carrier processor's tag queue, symbol register, pipeline stages,
estimate queue and output register) sets the mark whenever ``strobe_count``
equals ``m + 2``, and passes it on. An entry pushed with its mark set is
reached from the start, so a correction stream that goes out any number of
strobes after its due strobe gives a discarded set. When the sample whose strobe makes ``strobe_count``
equal to ``d`` is accepted and a set with due ``d`` waits, the walk of that same
sample already uses the new set. At the swap the active bank
toggles, ``taps_valid`` is set, ``swap_count`` (16 bits, wrapping) increments,
``tap_late`` is armed and ``tap_tready`` may rise again.

In normal operation symbol ``m`` completes just before strobe ``m+1``, its
corrections stream during symbol ``m+1``, and its set is complete long before
strobe ``m+2``. A complete set waits for one strobe at most. That wait is
longest across the null symbol, where the set from symbol 75 waits for the next
frame's first strobe. The set from symbol 76 arrives meanwhile, and
``tap_tready`` stays low during the null symbol.
A late set is accepted to its ``tlast`` and discarded. It never delays the sets
that follow it.

Capture and readout
===================

Each cancelled sample passes the half-band filter of section Number formats.
Decimation keeps ``d[n]`` when ``keep[n]`` is set, with
``keep[n] = strobe[n] ? 1 : !keep[n-1]`` and ``keep[-1] = 1`` after ``rst_n``.
A strobed sample is therefore always kept, and the first sample after reset is
kept only if it is strobed. Kept samples arrive at 2.048 MS/s.

Each kept sample goes to ring position ``wp`` (0 to 2559, reset 0, plus one per
kept sample, wrapping). Position ``wp`` is word ``wp div 5``, slot ``wp mod 5``,
bits ``[12 slot + 11 : 12 slot]``, with bits [63:60] zero. I goes to
``symbol_i`` and Q to ``symbol_q``. A word is written when the sample of its
slot 4 arrives, at the sixth ``clk`` edge after that sample's ``rx_`` transfer.

A kept strobed sample opens symbol ``m`` at ``start = wp`` and records
``rx_tuser[1]`` as its reference flag. The symbol ends with its 2,552nd kept
sample (position ``start + 2551``), which capture counts instead of waiting for
the next strobe. A strobe before that sample, or on it, abandons the open
symbol, with no readout and no tag.

The readout of a complete symbol starts once the word that holds its last sample
is written. It streams positions ``start + 504`` to ``start + 2551`` (modulo
2560), 2,048 beats with ``tlast`` on the last. Writes have priority on the
single SRAM port and a blocked read waits. Only one readout runs. A symbol that
completes meanwhile waits in one pending slot, and a newer complete symbol
replaces a pending one.

When the readout's 2,048th beat is transferred, a tag
``{valid, reference, strobe}`` is pushed into the carrier processor's two-entry
tag queue, with ``valid`` clear after an overrun and ``strobe = m``. A push into
a full queue is dropped. A group's first active carrier frees its tag's place
for a readout that ends in a later cycle. A readout that ends in the same cycle,
while two tags wait, loses its tag.

The writer overtakes a stalled readout about 1,024 ``rx`` samples after the
symbol completes, when the next symbol reaches position ``start + 504``. The
overrun is raised when capture writes the word that holds the next beat not yet
presented. The beats not yet presented at that moment are then sent as zero, up
to the 2,048th, which still carries ``tlast``. A beat already presented keeps
its data. The readout thus always has 2,048 beats, and the invalid tag puts the
carrier processor on hold until the next phase reference symbol.

A pending symbol is not checked for overrun while it waits. Once its readout
runs, it is checked like any other, and the readout reads the ring as it stands
at that time. If the readout before it was stalled for more than about 6,100
``rx`` samples, the writer has already filled the first words of its range
again, so its readout starts with samples of the next symbol, continues with its
own and carries a valid tag.

Carrier processor
=================

The active carriers are bins 1 to 768 (positions 0 to 767) and 1,280 to 2,047
(positions 768 to 1,535), in ascending order. Bin 0 and bins 769 to 1,279 are
accepted and dropped, and a ``tlast`` on a dropped bin is ignored. Position
``n`` counts the accepted active carriers, and the carrier at position ``n`` is
processed as carrier ``n``. A ``carrier_order`` event is raised when the bin is
not the expected one for ``n``, when ``tlast`` arrives at ``n`` other than
1,535, or when ``n`` = 1,535 arrives without ``tlast``. A symbol ends at
``tlast`` on an active bin or at ``n`` = 1,535, whichever comes first.

At a symbol's first active carrier the processor pops a tag and latches ``step``
and ``freeze`` from CONTROL. A ``step`` above 4 is used as 4. Two flags steer
the symbol classes. ``referenced`` is cleared by ``rst_n`` and set at the end of
a phase reference symbol that was processed with ``freeze`` clear and reached
``n`` = 1,535. ``hold`` is set by an invalid tag or an empty tag queue and
cleared by a valid phase reference symbol. Both are clear after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Class
     - Tag and flags
     - Processing
   * - 0
     - no tag waiting
     - ``hold`` set. The symbol is dropped because its strobe is unknown. No
       correction streams, no due entry is pushed and nothing is written
   * - 1
     - tag invalid
     - ``hold`` set. If ``referenced``, zero corrections stream for all carriers
       and the due entry is pushed. Nothing is written. Otherwise the symbol is
       dropped
   * - 2
     - phase reference
     - ``T = sat511(Y * (-j)^P)``, with ``P`` in units of pi/2 from ETSI EN 300
       401, *Radio broadcasting systems; Digital Audio Broadcasting (DAB) to
       mobile, portable and fixed receivers*, clause 14.3.2 (mode I), for
       ``k`` of the expected bin of position ``n`` (``n + 1`` below 768, else
       ``n - 1536``), whatever bin is sent. ``previous`` gets
       ``{2P mod 8, Y >>> 1}``, and ``reference`` gets ``E = T`` if ``freeze``
       is clear. ``hold`` is cleared. If ``referenced`` was set at the
       symbol's start, ``D(T)`` streams (zero if ``freeze``) and the due entry
       is pushed
   * - 3
     - data, ``referenced``, no ``hold``
     - differential detection, replica and alignment (below). ``previous``
       gets ``{phi', Y >>> 1}``. With ``freeze`` clear, ``E = T'`` is written
       and ``D(T')`` streams, else zero streams. The due entry is pushed
   * - 4
     - data, ``referenced``, ``hold``
     - as class 1, and ``hold`` stays set
   * - 5
     - data, not ``referenced``
     - dropped

In class 3, ``E``, the previous carrier ``p`` and its phase are read first. The
signs of ``dr = Yr pr + Yi pi`` and ``di = Yi pr - Yr pi`` give the pi/4-DQPSK
step ``a``: 1 for ``dr >= 0, di >= 0``, 3 for ``dr < 0, di >= 0``, 5 for
``dr < 0, di < 0`` and 7 for ``dr >= 0, di < 0``. The replica phase is
``phi = (phase + a) mod 8`` and ``T = rot(Y, phi)``.

A wrong decision slips the replica by a multiple of pi/2, and ``T`` is therefore
aligned to the held estimate. With ``gr = Tr Er + Ti Ei`` and
``gi = Ti Er - Tr Ei``, ``q`` is 0 if ``|gr| >= |gi|`` and ``gr >= 0``, 2 if
``|gr| >= |gi|`` and ``gr < 0``, 3 if ``|gr| < |gi|`` and ``gi > 0``, and 1
otherwise. Then ``T' = T * j^q``, which is exact, and
``phi' = (phi - 2q) mod 8``.

``reference`` word ``w`` holds ``E`` of positions ``3w`` to ``3w+2`` at bits
``[20i+19 : 20i]``. ``previous`` word ``w`` holds
``{phase[2:0], prevQ[8:0], prevI[8:0]}`` of the same positions at bits
``[21i+20 : 21i]``. A word is read at its first carrier and written after its
third, or at the symbol's end. Positions that are not processed keep their old
content. Each port thus needs two accesses in three cycles. A write that meets
a read waits one cycle in a holding register, and reads never wait, which holds
for any pattern of gaps in ``carrier_tvalid``.

Every symbol reads what the symbols before it wrote, however short they were.
A symbol's last word is written 8 cycles after its last carrier is transferred,
and the next symbol reads word 0 one cycle after its first carrier. To keep that
order, ``carrier_tready`` falls at the edge that transfers a beat with
``carrier_tlast``, on a dropped bin too, and stays low for the next 7 edges.
Without the gap, a symbol cut short by ``tlast`` within its first nine carriers
would leave its last word unwritten when the symbol right behind it reads that
word.

One correction beat goes out per processed carrier, in position order, with
``estimate_tlast`` on the symbol's last carrier. With ``estimate_tready`` high,
each beat is offered no more than 8 cycles after its carrier was accepted.
``carrier_tready`` also drops while the estimate path could not absorb the
carriers in flight. The path holds 10 corrections: the estimate queue of 9 and
the output register. Each edge at which ``carrier_tready`` is high takes one of
10 slots for the carrier that it may transfer. The slot is freed at the next
edge when that edge transfers no active carrier, two edges after the transfer
for a carrier of a group that streams no corrections, and otherwise at the edge
after its correction is taken. ``carrier_tready`` is high after an edge that
leaves fewer than 10 slots held and low after one that leaves 10, and it is low
at the 7 edges after a ``tlast`` beat whatever the slots.
Since each correction is offered within 8 cycles, carriers offered in every
cycle from an empty path are taken in every cycle while ``estimate_tready`` is
high, and those of a group that streams no corrections whatever
``estimate_tready`` does. With ``estimate_tready`` low and the path empty, the
block takes 10 active carriers of a streaming group, with any number of dropped
bins among them, and then holds ``carrier_tready`` low. A correction taken at
an edge lets the next carrier in at the second edge after it.

The stream is a correction, not an estimate of the whole path. For symbol ``m``
the neighbour returns the taps that were in use during symbol ``m`` plus the
inverse transform of the corrections of symbol ``m``. ``step`` scales the
correction by ``2^-step`` and so sets the gain of the loop. ``freeze`` streams
zeros, so the taps stay as they are while sets and swaps keep their rhythm. No
correction streams until a phase reference symbol has been processed with
``freeze`` clear.

Registers
=========

Four registers on the AHB-Lite port hold the step size, freeze, the sticky
event flags, the swap count and the ID. Their map is in *Melitaea-ICS
interface*, section Registers.

CONTROL reaches ``clk`` through a four-phase request and acknowledge loop that
runs all the time and resends the held word. The ``clk`` copy therefore equals
the read-back value within one round trip after any write or either reset,
whatever the reset did to the other end. A second loop from ``clk`` to ``hclk``
carries a snapshot of ``active_bank``, ``swap_count`` and five event flags. The
``clk`` end collects each event in a flag until the snapshot that carried it is
acknowledged, and the ``hclk`` end ORs the carried flags into the sticky STATUS
bits. Both ends of both loops reset to idle, and the ``clk`` copy of CONTROL
resets to CONTROL's reset value. The word of each loop is held from before its
request rises until the acknowledge returns, and the request passes two
synchronizer flops. The word therefore only has to arrive within one ``clk``
period, which is the reason for the crossing constraints under Timing budgets.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Word
     - Orientation
   * - ``symbol_i``, ``symbol_q``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - five 12-bit samples, 512 words form the 2,560-sample ring
     - R0 above, MX below, pins facing
   * - ``reference``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - three 20-bit estimates, 1,536 carriers
     - R0, pins down
   * - ``previous``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - three 21-bit entries, 1,536 carriers
     - MX, pins up
   * - ``tap0_west``, ``tap0_east``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - two 24-bit lane fields, words 0 to 23 used
     - R0, above the lanes
   * - ``tap1_west``, ``tap1_east``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - two 24-bit lane fields, words 0 to 23 used
     - MX, below the lanes

Each macro sits behind its wrapper (``sram_512x64``, ``sram_64x64``), with the
BIST port tied off and ``A_DLY`` tied to 1. A read requested in cycle ``t``
gives its data in cycle ``t+2``, because the wrapper registers ``A_DOUT`` next
to the macro. The data holds until the next read. The register is needed because
the clock to output time at the slow corner is up to 6.6 ns (512x64) and 5.3 ns
(64x64) of the 8.0 ns period. All signal pins of these macros lie on the lower
long edge on Metal2. A pair placed R0 above MX therefore faces a common channel.
SRAM contents are not cleared by either reset.

Floorplan
=========

This section gives the outline of releases 1.2 to 1.5. Release 1.6 keeps its
arrangement in a smaller die (section Compact outline).

.. code-block:: text

    north:  symbol_          carrier_ estimate_        tap_   rx_  tx_
    +--------------------------------------------------------------------+
    |  port registers of every north interface                           |
    |  [symbol_i  R0]        [reference R0]                              |
    |   capture, readout      memory ports      carrier datapath,        |
    |  [symbol_q  MX]        [previous  MX]     sample_path, walk_control|
    |                                 [tap0_west R0]  gap  [tap0_east R0]|
    |   registers                     lane L-1  ...  lane 1  |  lane 0   |
    |                                 [tap1_west MX]  gap  [tap1_east MX]|
    +--------------------------------------------------------------------+
    south:  ahb_   hclk hresetn        clk rst_n   scan_ test_mode

The outline is a rectangle of about 2:1 with the long edge north. Its area
follows from the starting utilization of 52 percent, cells and macros over the
core. With the estimate of 33,000 cells of about 21 um2:

.. code-block:: text

   macros   4 x 784.48 x 191.34 + 4 x 784.48 x 64.36  =   802,366 um2
   cells    33,000 x 21                               =   693,000 um2
   core     (802,366 + 693,000) / 0.52                = 2,875,704 um2
   height   sqrt(core / 2)                            =     1,199 um
   width    2 x height                                =     2,398 um

The core height must also hold a stack of bands, from north to south:

.. list-table::
   :header-rows: 1

   * - Band
     - Height (um)
   * - port registers
     - 30
   * - ``symbol_i``, channel, ``symbol_q``
     - 2 x 191.34 + 135 = 517.68
   * - channel
     - 60
   * - ``tap0_west``, ``tap0_east``
     - 64.36
   * - lane band
     - lane cell area / (0.60 x 1,628.96)
   * - ``tap1_west``, ``tap1_east``
     - 64.36
   * - margin to the south pins
     - 20

The fixed bands add up to 756.40 um. The lane band is 1,628.96 um wide, two tap
macros and their 60 um gap, and is sized for 60 percent density. At the
estimate, three lanes of about 5,000 cells take about 315,000 um2 and need
322 um, so the height of 1,199 um from the area governs and the lane band gets
1,199 - 756.40 = 443 um.

The outline script repeated this with the synthesized cell area at four lanes
(scan flops in, buffers out) and gave a core of 2,456.16 x 1,228.50 um
(3,017,392 um2) with a lane band of 464.84 um between the tap banks. The outline
was frozen with the RTL from the frozen netlist, whose 766,123 um2 of cells and
802,366 um2 of macros fill it to 52.0 percent. The die is 2,476.32 x
1,251.18 um. The script now stops when a netlist fills the frozen core to more
than 2 points off 52 percent, or when the stack no longer fits.

Across the width, the symbol pair and the carrier pair stand side by side with
a 60 um channel after each, 2 x 784.48 + 2 x 60 = 1,688.96 um. The east column
gets the rest, 709 um at the estimated width, and must keep at least 200 um for
``sample_path`` and its ports.

The symbol pair's channel of 135 um holds capture's 3,000 cells at about 60
percent (135 x 784.48 = 105,900 um2). The carrier pair's channel is 100 um and
holds only the word registers and the write holding register. The carrier
datapath, ``sample_path`` and ``walk_control`` sit in the east column. The tap
banks are placed at the east edge, and each lane sits under the pins that hold
its field, with lane 0 at the east end below ``sample_path``. The broadcast,
the walk enable and the estimate pass through the gap between the upper tap
macros, and the clock enters through the gap between the lower ones.
``registers`` sits in the lane band west of the tap banks.

Two placement constraints keep lane 0 under ``tap0_east``. Its 48-bit estimate
register is fixed just south of the gap between the upper tap macros, so that
only the register's outputs cross to ``sample_path``. The channel above
``tap0_east`` is blocked for cells, because no vertical route crosses a macro.
Without both, the placer drew the estimate register north and half of lane 0
with it, and the lane's sum nets detoured around ``tap0_east`` (run
route-lanes4 in ``runs/``).

``LANES`` is fixed from the first synthesis and the outline at RTL freeze. To
repeat the derivation with a later number, you replace
693,000 um2 with the synthesized cell area (scan flops in, buffers out) and the
lane area with that of the ``u_lane`` instances. Where the stack needs more
height than ``sqrt(core / 2)``, the core becomes taller at the same area, and
where the width falls short of 1,888.96 um, it becomes wider. The outline
grows, never the density. Macros are placed by the floorplan script from this
plan, not by the macro placer, and the pins follow the pin-order file (see
*Melitaea-ICS integration notes*).

Signals route on Metal2 to Metal5, and the north and south pins are on Metal4.

Power grid
==========

The grid has Metal1 rails along the standard-cell rows, Metal5 straps and
TopMetal1 straps. The Metal5 straps run across the SRAMs' Metal4 supply pins
(``VDD!``, ``VSS!``, ``VDDARRAY!``) and connect to them there. The TopMetal1
straps are the block's supply pins. TopMetal2 is left to the chip, and the
block contains no TopMetal2 shape.

The TopMetal1 straps are 4 um wide at a 60 um pitch and reach each Metal1 rail
through a via stack at every crossing. The Metal5 straps exist only over the
SRAMs, 2 um wide at a 24 um pitch, which crosses every supply pin of both macro
types in either orientation. The SRAM grid's halo is 1.89 um, half a row and
less than the rows' keep-out of 3.78 um. With an equal halo the grid tool
leaves out every via stack on the first rail below a macro, and that rail is
fed only from the macro's far end, up to 828 um away. The flow stops where a
Metal1 rail runs more than 70 um to a stack.

Static IR drop must stay within 3 percent on each rail, from the TopMetal1
pins to each cell and macro pin. This is the block's share only, because the
drop in the chip's grid above the pins adds to it.

Timing budgets
==============

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on each clock, with
5 percent OCV, at the slow corner (1.08 V, 125 C) and the fast corner. Placed
timing at the slow corner, with scan flops, clock gates, OCV and uncertainty
in, must be within 5 percent of the period before routing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - north ports
     - 3.4 ns outside, 3.8 ns inside, pin to register or register to pin
   * - AHB-Lite ports
     - 10 ns outside of the 20 ns period
   * - ``hresetn`` release
     - the AHB-Lite budget, with recovery and removal checked at every
       ``hclk`` flop and clock gate
   * - ``rst_n``
     - ``set_max_delay -ignore_clock_latency`` of one ``clk`` period
       (8.0 ns), ``set_false_path -hold``, because a synchronizer follows it
   * - SRAM read data to its register
     - up to 6.64 ns clock to output, 0.33 ns derate and 0.25 ns uncertainty
       leave 0.78 ns for wire and setup, plus the macro's early clock of at
       least 0.8 ns
   * - SRAM inputs, hold
     - up to 1.07 ns at the slow corner, which needs a lead of 0.96 ns. The
       0.8 ns early macro clock and hold buffers at the macro pins cover it
   * - subtract, input register to output register
     - one cycle, ``8r - S``, rounding and saturation
   * - walk enable to clock gates
     - one cycle, less the clock gate's early clock
   * - products and lane sum
     - two stages of about 4 ns
   * - differential detection
     - the four products of ``dr`` and ``di`` in stage 4, from the read
       register, and their sums and signs in stage 5
   * - crossings of both loops
     - ``set_max_delay -ignore_clock_latency`` of one ``clk`` period
       (8.0 ns), ``set_false_path -hold``

The north budget inside the block is what the period leaves after the outside
delay, the setup uncertainty and up to 0.3 ns of skew between port registers,
with 5 percent derate on the rest:

.. code-block:: text

   (8.0 - 3.4 - 0.25 - 0.3) / 1.05 = 3.86 ns, taken as 3.8 ns

The macros' hold on their inputs and the lead that it asks for are derived
in section Clock structure (0.96 ns). The clock structure places the macro
clock pins at least 0.8 ns ahead of the mean arrival at the registers, which
also gives the read path the same margin. Hold buffers on the inputs cover the
rest of the macros' hold.

125 MHz speed grade
===================

Release 1.5 is a faster grade of the same block. It runs ``clk`` at 125 MHz
(8.0 ns) at the slow corner, with release 1.4's function, outline, pins, pin
order and memories, and is implemented again from the RTL. Every other limit
stays as it is: the uncertainty, the north budget of 3.4 ns outside the block
(the neighbour's own timing does not scale with this clock), AHB-Lite at
10 ns, shift at 40 ns, and the IR-drop, layer and bench limits.

Budget by path class
--------------------

The classes below are read from sign-off's slow-corner timing of release 1.4
(run eco-clip) at 8.51 ns. Release 1.3 (run route6-trunk) reads the same
classes within 0.2 ns. At 8.0 ns every path loses 0.51 ns, so a class with
less than about 0.6 ns at 8.51 ns needs a fix. Slack is the worst path of the
class, with the routed clock tree, 5 percent derate and 0.25 ns uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 20 30 9 9 32

   * - Class
     - Worst path
     - Slack at 8.51 ns
     - Left at 8.0 ns
     - Cause and fix
   * - walk start
     - ``broadcast_load[0]`` to the enable of the swap gate and to
       ``tap_tready``
     - +0.050
     - -0.46
     - Synthesis merged the four lane copies of ``broadcast_load``, ``launch``
       and ``cancelled_valid``, which load the same input, into one flop. It
       drives 401 fF in 1.23 ns and then five levels of ``sg13g2_buf_1``.
       Every copy becomes a kept cell (``enable_register``), one per lane, one
       for the tap reads and the swap, and one for capture
   * - reset release to the clock gates' test enable
     - ``second_stage`` of the reset synchronizer to the ``SCE`` pin of a tap
       bank entry gate
     - +0.078
     - -0.43
     - One flop reaches the 1,230 gate copies through nine levels of small
       buffers. The synchronizer gets a third stage, and a kept copy of it
       for each region of gates (see Clocks, resets and modes)
   * - carrier stage-4 products
     - ``stage3_control`` to ``stage4_product_imag_real``
     - +0.161
     - -0.35
     - The read-field select and four array multipliers in one stage, with the
       product registers clocked 0.77 ns late. The multipliers are Booth coded,
       and the product delay stays, sized again at 8.0 ns
   * - lane products
     - ``operand`` to ``product_ir`` in lane 3
     - +0.216
     - -0.29
     - An array multiplier of 34 levels, and a capture clock 0.27 ns ahead of
       the launch clock in the same lane, below the lane's branch. The
       multipliers are Booth coded
   * - subtract
     - ``rx_data`` to ``tx_tdata``
     - +0.244
     - -0.27
     - 7.3 ns of logic, because the saturation waits for the top of the 23-bit
       sum. The saturation and its sign come from the shallower clamp test of
       release 1.4, and the result from its 11-bit sum
   * - walk enable
     - ``walk_enable`` to the lanes' partial-sum gates
     - +0.393
     - -0.12
     - The merged copy of the walk start. Fixed as that class
   * - carrier outputs
     - ``input_bin`` to ``carrier_tready``, ``stage7_align_imag`` to
       ``estimate_tdata``
     - +0.489
     - -0.02
     - 0.20 ns of clock skew between the north port region and the carrier
       region, of which about 0.07 ns is derate. The port registers join their
       unit's region
   * - stage-7 alignment and partial sums
     - ``stage7_align_imag`` to ``stored_estimate``, ``product_ir`` to
       ``partial_entry``
     - +0.568
     - +0.06
     - Two 22-bit sums and their signs, a product and a partial sum. They
       gain from the carry-save trees and need no change of their own
   * - SRAM read data
     - ``A_CLK`` of ``symbol_q`` to its read register
     - +1.948
     - +1.44
     - None needed, see below
   * - SRAM inputs
     - ``input_bin`` to ``A_WEN`` of ``reference``
     - +1.877
     - +1.37
     - None needed
   * - north ports
     - ``estimate_tready`` to ``due_push``
     - +1.037
     - +0.53
     - None needed

The SRAM Liberty gives 6.42 to 6.64 ns from ``A_CLK`` to ``A_DOUT`` for the
512x64 macros at the slow corner and 5.15 to 5.40 ns for the 64x64 macros.
With the 5 percent derate, the uncertainty and the 0.36 ns setup time of a
scan flop, a read with no early macro clock would leave

.. code-block:: text

   8.0 - 1.05 x 6.64 - 0.25 - 0.36 = 0.42 ns

for the wire to the read register and the clock skew. The macro clock pins
therefore stay at least 0.8 ns ahead of the registers' mean arrival, as in
release 1.3, which leaves about 1.2 ns. The lead that the macros' hold on
their inputs asks for is 0.96 ns (see Clock structure), and hold buffers at
the macro pins cover the rest. The address, enable and data paths into the
macros lose the 0.8 ns and keep 1.37 ns or more, because their registers are
fixed at the macro pins.

The north budget inside the block becomes

.. code-block:: text

   (8.0 - 3.4 - 0.25 - 0.3) / 1.05 = 3.86 ns, taken as 3.8 ns

Every north port has a register at its pin, so a port path is a pin, a
buffer and a register, or a register driving the pin, well within that
budget. The worst port path in release 1.4 starts at ``estimate_tready`` and
ends inside the carrier processor with 0.53 ns left at 8.0 ns.

Synthesis and pipeline changes
------------------------------

The latency, the 28-cycle interval, the formats and the effect of a tap set at
symbol m+2 do not change, so the model does not change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - ``enable_register``, a wrapper around ``sg13g2_dfrbpq_1`` that
       synthesis keeps, for every copy of an enable
     - Yosys merges flops with the same input even where their names differ,
       so the per-lane copies of the walk enables existed only in the RTL
   * - a third stage in the reset synchronizer, and a kept copy
       (``enable_register``) of it for each of nine gate regions
       (``sample_path``, ``walk_control``, ``tap_bank``, capture, the carrier
       processor and each lane)
     - Each copy changes in the same cycle as the domain's reset, so the gates
       follow their enables from the first edge after release, and each copy
       drives only the gates of its region, placed beside them. The copies
       load from the second stage, because a first stage may feed nothing but
       the second (sign-off's crossing check of run r16). The release takes
       one cycle more, three in all
   * - Booth-coded multipliers and carry-save trees for sums of more than two
       terms (Yosys ``synth -booth -arith_tree``)
     - The area script mapped each multiplier as a ripple array of 30 or more
       levels. The change also takes about 7 percent off the cell area, and
       the netlist of trial g3 fills the frozen core to 50.4 percent, inside
       the outline script's stop at 2 points off 52 percent
   * - the subtract's saturation from the clamp test
     - The clamp test of release 1.4 is an 11-bit sum and a 3-bit sum, half
       the depth of the 23-bit sum that the saturation waited for. The result
       is the same for every operand
   * - the stage-4 product delay is kept and measured again at 8.0 ns
     - Stage 5 only sums two products and takes their signs, and keeps about
       3 ns at 8.0 ns without the delay. A register stage after the field
       select would add one cycle to every carrier and one slot to the
       carrier queue

Clock structure of the grade
----------------------------

The regions are regrouped by the data flow, each port register joins its
unit's region, the port registers get cluster trees of their own, and the
regions and port clusters are balanced once more on the routed extraction.
Section Clock structure gives the structure as built.

Clock wires are routed by length. The routed clock of release 1.4 (run
eco-clip) holds 2,532 leaf nets, which drive flops, with 138 mm of wire, about
55 um a net, and 79 percent of it on Metal2 and Metal3. Its 1,461 upper nets
(trunks, branches, clusters, gate inputs) hold 99 mm, 88 percent of it on
Metal4 and Metal5. The global router applies the clock layer range only to
nets that drive no flop, so the leaves already route like signals. The grade
keeps this. The upper nets stay on Metal4 and Metal5, where the resistance is
0.63 and 0.68 ohm/um, because the trunks run up to 2,100 um. A leaf of 55 um on
Metal2 instead of Metal4 adds about 3 ps at 20 fF, so the clock script still
estimates every clock net on Metal4 and Metal5, and the balance on the routed
extraction removes what is left.

Compact outline
===============

Release 1.6 is a cost-down derivative of release 1.5. It keeps release 1.5's
function, memories, ``clk`` at 8.0 ns, pins and pin order, and fits them into
a die at least a fifth smaller, at most 2,480,000 um2 against 3,098,322 um2.
The pins move along their edges with the narrower die.
It also carries spare cells and a version field that a later metal-only fix can
use. The formats, the model, the latency of at most 4 cycles, the 28-cycle
interval and the tap effect at symbol m+2 do not change. Every other limit is
that of the 125 MHz grade.

Outline
-------

The die is about 2:1, as the requirements ask, and at most 2,480,000 um2. Its
depth is that of a 2:1 die of that area in whole rows, and its width the widest
core on the site grid that keeps the die within the limit at that depth:

.. code-block:: text

   depth of a 2:1 die  sqrt(2,480,000 / 2)                 = 1,113.55 um
   core depth          1,113.55 - 2 x 11.34, in rows of 3.78 = 1,088.64 um (288 rows)
   core width          2,480,000 / 1,111.32 - 2 x 10.08, in sites of 0.48
                                                            = 2,211.36 um
   die                 2,231.52 x 1,111.32                  = 2,479,933 um2
   core                2,211.36 x 1,088.64                  = 2,407,375 um2

The die is 20.0 percent smaller than release 1.5's. Release 1.5's synthesized
netlist (scan flops in, buffers out) holds 714,581 um2 of cells and the macros
802,366 um2, so the compact core starts at 63 percent, against 52 percent in
release 1.5. The requirements' 52 percent cannot hold within the die limit,
which would need a core of 2,913,900 um2. Release 1.5's cells grew by 20
percent from that netlist to the final layout (856,502 um2), which puts the
final core near 69 percent, or 55 percent of the area outside the macros. The
spare cells add about 30,000 um2, 1.3 percent of the core. The outline script
stops when a netlist fills the core to more than 2 points off 63 percent.

The plan first kept release 1.5's core width, so that every pin would keep its
place along its edge. The depth was then 975.24 um, and with the upper tap bank
20 um below ``previous`` the lane band between the banks was 283.4 um, against
464.8 um in release 1.5. Global routing overflowed in all three trials of that
outline, by 1,113, 1,177 and 648 (run record compact-outline). Half of lane 1
stood north of the upper bank in each, and its nets crossed the bank, which no
vertical track crosses, through the 60 um gap between its macros. The 2:1 die
holds release 1.5's stack of bands with a lane band of 362.8 um, and the lanes
stay under their banks.

The pins keep their order along the same edges. Each interface stays centred
on the macros or the column that it serves, as in release 1.5, so the north
and south pins move along their edges with the narrower die (see *Melitaea-ICS
integration notes*).

Macro arrangement
-----------------

The macros keep release 1.5's columns and orientations, because the data flow
that set them has not changed:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Macro
     - Orientation
     - Pins face
   * - ``symbol_i``, ``symbol_q``
     - R0, MX
     - the symbol channel between them, where capture and the readout sit
   * - ``reference``, ``previous``
     - R0, MX
     - the carrier channel between them, with the carrier processor's word
       registers and the product registers at the north-east corner of
       ``previous``
   * - ``tap0_west``, ``tap0_east``
     - R0
     - the lane band below
   * - ``tap1_west``, ``tap1_east``
     - MX
     - the lane band above

The kit's macros allow R0, MX, MY, R180 and the turns by 90 degrees. A turn by
90 degrees would put the Metal4 supply pins along the Metal5 straps that cross
them, and the Metal2 signal pins across the preferred direction of their
layer, so no macro is turned. MY and R180 would mirror each macro's pin order
along its edge, so that the data bits no longer lie above the logic that uses
them, and they are not used either.

The tap banks no longer reach the east edge. A passage of 60 um east of them
and a gap of 90 um between the upper bank's macros carry every net between
the lanes and the east column across the upper bank, such as the broadcast,
the walk enable and the tap bank's write data. Without the passage, with a
60 um gap, trial f6 overflowed by 251 over the upper bank. The lower bank keeps
its 60 um gap, where the clock enters. The upper bank stands 20 um below
``symbol_q``, whose edge and the bank's facing edge carry no pins: the space
holds the SRAM grid's halo and tracks along it, and is blocked for cells like
release 1.5's 60 um channel there.

Two more areas are kept free of cells. The 60 um channel between the two pairs
carries every net of capture and the readout and the north ports' way to the
west of the lane band. Trials f2 and f4 filled it to 55 percent with cells,
and global routing then crossed the symbol pair. The strip between the lower
bank and the south edge reaches the lanes only across the bank, and trial f2
placed 50,000 um2 of cells there. Placement's target density is 0.62, since
the lane band holds the lanes at about 60 percent, and at 0.58 lane 1 spread
across the upper bank in trial f4.

Lane 0's estimate register stays fixed just south of the upper bank's gap, as
in release 1.5, and the sample path's 48 correction registers, which load from
it, are fixed in the east column's lowest rows, east of ``previous``. Only the
estimate register's outputs then cross the bank, with a whole cycle. Left free
in run r25, the correction registers stood south of the bank beside the
estimate register, the subtract from them to ``tx_tdata`` crossed the bank, and
setup missed by 1.0 ns after the post-route repair. Repair also keeps slew and
capacitance 20 percent inside the Liberty limits, since the nets that cross the
bank come out of detailed routing longer than their global routes.

Global routing of run r24 used 28 percent of Metal2, 34 percent of Metal3, 5
percent of Metal4 and 9 percent of Metal5. Trial f8, the outline as built,
used 37, 41, 8 and 12 percent with no overflow, with the adjustment on Metal2
cut from 0.4 to 0.3. The bands hold these densities of standard cells after
placement, against the area outside macros and blocked channels:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Band
     - Height (um)
     - Release 1.5 (r24)
     - Release 1.6 (trial f8)
   * - north ports
     - 30
     - 22.0%
     - 39.1%
   * - symbol channel
     - 135
     - 49.4%
     - 51.9%
   * - carrier channel
     - 100
     - 50.4%
     - 60.1%
   * - channel between the pairs
     - 520 (60 wide)
     - 33.3%
     - blocked
   * - east column
     - 543 (509)
     - 36.1%
     - 54.3%
   * - lane band
     - 362.8 (464.8)
     - 44.5%
     - 61.8%
   * - south margin
     - 20
     - 9.1%
     - 32.1% (west of the banks)

Spare cells
-----------

Spare cells stand in groups, so that a metal-only fix finds what it needs in
one place. The groups are added after global placement on a 125 um grid, at
every grid point outside the macros and blockages that has a cell within
150 um. A group is then added at the cell farthest from any group until none
is more than 125 um away. The target is 150 um (Manhattan) from every standard
cell to the centre of a group in the final layout, and the 25 um between grid
and target covers legalization and the cells that later repairs add.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Fix that it serves
   * - ``sg13g2_nand2_1``
     - 2
     - a gate in a control path, such as a qualified enable; two, because a
       fix to a condition often needs a NAND and its inverse
   * - ``sg13g2_nor2_1``
     - 1
     - an OR or a clear term with the other polarity
   * - ``sg13g2_a21oi_1``
     - 1
     - an AND-OR term, such as a hold or a bypass, in one cell
   * - ``sg13g2_inv_2``
     - 1
     - a polarity change
   * - ``sg13g2_buf_4``
     - 1
     - a buffer for a changed net's slew or a long wire
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - a hold fix: 0.27 ns at the fast corner into 5 fF, where
       ``sg13g2_buf_4`` gives 0.07 ns
   * - ``sg13g2_mux2_1``
     - 1
     - a select on a data bit, such as a bypass or a changed source
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a register stage with an asynchronous reset and a scan input, as the
       design's registers have. The release 1.4 fix added four registers,
       so a fix finds at least four within two neighbouring groups
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2, 1
     - the ties of the group's inputs, at most 8 loads each, and a constant 0
       or 1 for a fix

Every data input of a spare is tied, a flop's reset high and every other input
low, so that each spare sits still, and every output is open. Instance names
begin with ``spare_`` and carry the group's number. The combinational spares and
the ties are dont_touch, so that no repair removes them. The flops take the
root clock (``clk`` or ``hclk``) of the nearest register, and the clock script
puts them in that register's unit and region, below a level buffer like the
region's other ungated registers. The group nearest the ``hclk`` registers
takes ``hclk`` for both its flops, because no group stands nearest an ``hclk``
register otherwise. A fix that uses one then needs no clock
change. The spare flops join the scan chains: they are added before the chains
are stitched, and each joins the chain of its clock in the order of its place,
so that a fix that uses one keeps it in scan. Their own data input is tied, so
until then a chain tests only the flop itself.

A group holds 236 um2. The spare check (``scripts/check_spares.py``) reads the
final database, counts the spares by type, checks that each group holds its
full mix with tied inputs, stitched scan pins, open outputs and a clocked flop,
and measures the distance from every standard cell to its nearest group.

Version field
-------------

The version field of ID (bits 15:8, 0x02) comes from one tie cell a bit
(``tie_cell``, ``sg13g2_tiehi`` or ``sg13g2_tielo``). Synthesis keeps them, and
the floorplan holds them out of the tie fanout repair, which would otherwise
replace each by a new tie beside its load. A metal-only change can then set
another version by joining a bit's net to a tie of the other value, such as a
spare group's, and leaving the old tie open. ID still reads 0x4D430204.

Reset release tree
------------------

Release 1.5's worst path class, +0.051 ns over 1,276 endpoints, ran from each
region's copy of the reset release through the NAND with the inverted
``test_mode`` to the test enables of the region's clock gates. The repair had
strung up to thirteen levels of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` on these
nets, about 7 ns. Each such net now gets a planned tree once the clock script
has copied the gates:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Load
     - Place
   * - root
     - up to 8 upper buffers
     - beside the NAND
   * - upper
     - up to 8 leaf buffers within 600 um, then a level grouped by count where
       the region is wider
     - centroid of its loads
   * - leaf
     - up to 8 test enables within 150 um
     - centroid of its loads

Each buffer is sized by its pins and a Steiner estimate of its wire as the
clock buffers are (section Clock structure): ``sg13g2_buf_2``, ``_4`` and
``_8`` up to 43, 82 and 170 fF, and ``sg13g2_buf_16`` above, for 0.15 ns of
output slew at the slow corner. The placer's timing repair buffers these nets
before the tree exists, and the tree script takes those buffers out first. A
load that stands alone in its group joins the level above without a buffer.
A region of up to 400 test enables then sees the NAND and three or four
buffers, about 1.0 to 2.0 ns from the release register, and the class should
keep at least 0.5 ns at the slow corner.

Test-mode nets
--------------

``test_mode`` and its inverted copy are constant in both modes by case
analysis, so no timing check and no repair sees their fanout or slew. In
release 1.5 the inverted net (``_19816_``) drove 12 loads across the die from
one ``sg13g2_inv_2``, over the kit's fanout limit of 8. Every test-mode net
with more than 8 loads now gets the same tree as the release, with leaves of
600 um, because its loads are few and far apart. The test-mode
slew script (``scripts/test_mode_slew.tcl``) reads the final layout with its
parasitics at each corner, lifts the case analysis on ``test_mode``, and reports
the fanout of each test-mode net and the slew at each of its pins.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Target
     - Measured by
   * - die area
     - at most 2,480,000 um2
     - sign-off (locked)
   * - setup and hold, every corner and mode
     - slack at least 0
     - sign-off
   * - reset release to the gates' test enables
     - at least +0.5 ns
     - ``make path-classes`` on sign-off's slow-corner timing
   * - port-register skew, slow corner
     - at most 0.3 ns
     - sign-off (goal)
   * - 20 worst setup paths
     - part inside their region's branch
     - clock report
   * - mean ``clk`` insertion, slow corner
     - at most 2.0 ns
     - clock report
   * - clock-pin slew at typical
     - at most 150 ps
     - sign-off (goal)
   * - power at the workload, 125 MHz
     - at most 55 mW
     - sign-off (goal)
   * - clock network power
     - at most 25 mW
     - sign-off (goal)
   * - static IR drop
     - at most 3%
     - sign-off
   * - distance from any standard cell to a spare group
     - at most 150 um
     - spare check
   * - spares in the final database
     - every group with its full mix, tied inputs, open outputs, clocked
       flops in a chain
     - spare check
   * - test-mode nets, each corner
     - fanout at most 8, slew at most 0.5 ns, a figure between the clock
       pins' 0.15 ns and the kit's 2.5 ns
     - test-mode slew script
   * - global-route overflow before detailed routing
     - 0
     - flow log

Release 1.4 ECO
===============

Release 1.4 added the output clip flag (STATUS[5], see *Melitaea-ICS
interface*, section Output clip flag) and reads version 0x02 in ID. It was made
as an ECO on the routed layout of release 1.3 (run route6-trunk), not by a new
implementation, with the change held as patches that its ``make`` applied to a
copy of the sources. Those patches are now part of ``rtl/``, ``model/`` and
``tb/``, and release 1.5 implements the flag from the RTL. The ECO's scripts
stay in ``eco/`` for a later functional ECO: ``eco/netlist_patch.py`` finds what
resynthesis changes, ``eco/clip.tcl`` adds it to a routed database by query,
and ``eco/design.py`` writes the design file of a patched copy. Release 1.4
itself is built at its own commit. This section records how the ECO was made.

RTL change
----------

``sample_path`` gets one register, ``clip_event``, on the plain ``clk`` with
``reset_n``. It loads ``sample_accept`` ANDed with the clamp of either part, so
it is 1 for one cycle after each clamped sample enters ``tx_tdata``. The clamp
of a part is tested on its own, not taken from inside the subtract. A
correction outside 13 bits always clamps, because the received part has only
12. Otherwise the part is in range when the sign bit of the received part, the
two correction bits above bit 10 and the carry out of the low 11 bits of the sum
add up to -1 or 0. The test is therefore a sign test of the correction's upper
ten bits, an 11-bit carry and a 3-bit sum, about half the depth of the 23-bit
sum that the subtract uses.
In ``registers``, the event joins the other four as bit 4 of the event vector,
so ``pending_events[4]``, ``sticky[4]`` and the pending gate's enable follow
from the existing code. The snapshot gets its clip bit as ``status_word[21]``,
above ``active_bank``, so that every existing snapshot register keeps its name
and place. The write of STATUS clears ``sticky[4]`` from ``ahb_hwdata[5]``, and
the read returns it as bit 5. No port, timing budget or latency changes.

Netlist difference
------------------

The changed RTL is synthesized by the same script as release 1.3, and
``eco/netlist_patch.py`` compares the two synthesized netlists. Registers keep
their names, but gate and net names do not, and ABC maps the whole flat design
again, so 1,788 register, gate and macro inputs get a cone of a different
structure. The script therefore compares function. It drives every register
output, macro output and input port with the same 4,096 random patterns in both
netlists, in groups with bit densities from 1/64 to 63/64 so that narrow sums
and wide ANDs take both values, and compares the value at every register, gate
and macro input and at every output port.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Difference
     - Objects
   * - registers added
     - ``u_sample_path.clip_event``, ``u_registers.pending_events[4]``,
       ``u_registers.status_word[21]``, ``u_registers.sticky[4]``
   * - inputs whose logic changed
     - D of ``u_registers.ahb_hrdata[5]``, ``[8]`` and ``[9]`` (STATUS bit 5,
       and the version bits 8 and 9 of ID), the enable of
       ``u_registers.u_pending_gate``
   * - registers removed
     - none
   * - output ports changed
     - none

Equal values on random patterns do not prove that an input is unchanged. A
change that only a rare pattern shows could be missed here, and would then
fail sign-off's equivalence check of the patched layout against the
resynthesized netlist, which is the proof.

Patch
-----

``eco/clip.tcl`` runs on release 1.3's final database and finds every object
by name or by query. It copies, from the new netlist, the cone of each added
register input and changed input back to registers, ports and constants, with
the synthesis buffers left out. A signal of the cone is not copied but taken
from the database where the frozen netlist has a signal whose cone has the same
cells and pins in the same order, and the database still has that net on the
same driver. Equal structure proves equal logic, so only such signals are
reused. The rest of the cone is copied. A first trial that tested the clamp
on the full 23-bit sum copied 236 gates, and its test missed setup by 3.5 ns on
the placement estimate (31 logic levels from ``rx_data`` to ``clip_event``),
which the repair left at -1.0 ns. A 14-bit sum still missed by 1.5 ns, and the
11-bit carry replaced it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Count
     - Notes
   * - scan flops added
     - 4
     - ``sg13g2_sdfrbpq_1``, the scan twin, as the flow's scan replacement
   * - gates added
     - 132
     - 131 logic cells of the clamp test, the read path and the gate enable,
       and one tie cell for ``status_word[21]``, which has no reset
   * - signals reused
     - 25
     - equal cone structure and the same driver in the database
   * - endpoints moved
     - 4
     - the three read data inputs and the pending gate's enable
   * - cells removed
     - 11
     - the old read path of bits 5, 8 and 9 and the old gate enable, which
       drive nothing once the endpoints move
   * - repair cells
     - about 60
     - buffers on the long wires from the ``rx_`` registers at the north edge
       to the clamp test and from ``clip_event`` to the registers region,
       hold buffers and antenna diodes, estimated

Each new register is placed at the median of the frozen signals that its cone
reads, each at its driver or port, or, where its cone reads none, at the mean
of the registers of its unit on the same clock net. Each new gate is placed at
the register or endpoint that it feeds. This keeps each cone on one side of the
macro rows, so that only its inputs cross them, and puts ``clip_event`` and the
clamp test beside the correction registers under ``tap0_east`` and the other
three registers with their logic in the registers region in the south-west. A
first trial that placed each gate at the mean of its pins straddled the
``tap0_east`` row and its blocked channel, and its nets ran around the macro (up
to 0.40 pF). Detailed placement legalizes the new cells into free sites with
every frozen cell locked, so no start cell moves. The filler cells are removed
first and placed again at the end. A port that the cone reads is taken at its
input buffer, and ``ahb_hwdata[5]``, which had no load, gets a buffer of its
own, because sign-off wants a buffer between every port and its logic.

Each new register's clock and reset pins go to the nearest net that serves a
register on the same clock or reset net of the new netlist and has fewer than 8
loads, the kit's fanout limit. A gated register therefore only joins a leaf of
its own gate or of a copy of it. ``clip_event`` joins the nearest leaf of the
ungated ``clk`` registers with room, ``pending_events[4]`` the leaf of
``u_pending_gate``, ``status_word[21]`` a leaf of a copy of
``u_status_word_gate``, and ``sticky[4]`` the leaf of ``u_sticky_gate`` on
``hclk``. No clock buffer is added or moved.

The script traces the eight chains from ``scan_in`` and the clock port of each,
and stitches each new register after the nearest flop of the shortest chain on
its clock, so that the chains of each clock stay within one flop of each other
(seven ``clk`` chains of 1,139 flops and one ``hclk`` chain of 57 before the
ECO). Its scan enable is the nearest scan enable net with fewer than 8 loads.
Shift-mode hold on the new scan inputs is timed by sign-off at both corners, and
the scan shift simulation reads the chains from the final netlist.

Repair and routing
------------------

Every instance and net that the patch does not touch is set ``dont_touch``, and
so are all clock nets. Repair of slew, capacitance, fanout and wire length
(400 um), setup repair where slack is negative and hold repair then work only on
the new cells and the nets that changed, with their drivers and loads. Setup is
not repaired to a margin, because release 1.3 has paths at +0.1 ns through
the freed drivers and loads. Hold buffers count as added cells. The new cells
are legalized before each repair reads the wires, and the repairs time the
changed nets on placement estimates and every other net on the extraction of
release 1.3's layout. Global routing runs
incrementally over the nets whose pins changed, after their wires are removed,
and detailed routing routes them. The trunk variant's global-route settings
are applied first, so that the clock leaves that gain a register are routed
again on Metal4 and Metal5 only. The constraints are read after the patch,
because the crossing exceptions of the status loop must bind the pins of
``status_word[21]`` and ``sticky[4]``. The ECO repairs antennas in at most two
rounds and fills the free sites again.

The nets whose wires change are the new nets (about 200, one for each new
cell), the reused signals and register outputs that gain a load (up to about
100, the 25 reused signals and the 72 operand bits of the two clamp tests), the
four clock leaves, the reset and scan enable nets, the scan nets of the four
insertion points and the input nets of the removed cells, about 330 in all. The
detailed router also reroutes some neighbours, so the estimate is taken as
350. The 11 removed cells
are counted on release 1.3's database, by sweeping the cells that drive nothing
once the endpoints have moved.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure of the frozen check
     - Estimate
     - Goal in the ECO's sign-off
   * - cells added
     - 200
     - at most 300
   * - cells removed
     - 11
     - at most 11
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 350
     - at most 525

The model and testbench changes are patches in ``eco/`` too, written from
*Melitaea-ICS interface* by someone other than the author of the RTL patch.
The registers run gets the clip case after its own checks (``+test=registers
+clip``, because sign-off takes twelve runs at most), and every run reads
STATUS[5] at its end against the clamps that the model counted (see
Verification).

The ECO's sign-off configuration is ``signoff/melitaea-clip.toml``. It has the
same locked limits, a ``[frozen]`` table whose start is release 1.3's final
database, with ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``
and ``clock_tree`` kept, and the resynthesized changed RTL as the netlist that
equivalence proves the layout against.

Verification
============

The specification and the Python model come first. The model writes the vector
cases under ``tests/cases/`` (``make cases``). Its tests in
``tests/test_model.py`` (``make model-test``) include a closed-loop echo test
over three frames at each step (``test_closed_loop_echo``), the due strobes
(``test_due_strobes``), a scalar check of the carrier classes, replica and
alignment (``test_carrier_processor_matches_scalar``), a check that the
boundary carriers of the ``carriers`` case expose each bit of the stored
previous carrier (``test_boundary_carriers``), the readout of a pending symbol
after a long stall (``test_pending_symbol_overwritten``) and a short symbol
followed at once by a tracked one (``test_short_symbol_then_tracking``). The
self-checking testbench ``tb/melitaea_tb.sv`` is written from this
specification and *Melitaea-ICS interface*, independently of the RTL, and
checks all ports against the model. Each run also checks that
``carrier_tready`` is low at the 7 edges after every ``tlast`` beat on
``carrier_``. At its end, every run reads ``output_clip`` in STATUS and compares
it with the samples that the model clamps in the run's case, so the flag must
read 0 where the case has no clamp. Every case except the workload starts at
the strobe of its phase reference symbol and holds only the symbols that its
run needs, because each
symbol costs about 146,000 ``clk`` cycles of simulation. You select each run
by name:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Covers
   * - ``+test=workload``
     - two shortened frames with the 2,656-sample null symbol, an echo path and
       the closed loop through a model of the neighbour. Prints
       ``tap_effect_symbols`` and ``sample_latency_cycles``, and gives the
       activity for power
   * - ``+test=throughput``
     - ``rx_`` offered every cycle with ``tx_tready`` high, through the null
       symbol at the start of the workload case. Prints
       ``sample_interval_cycles`` and ``sample_latency_cycles``
   * - ``+test=backpressure +seed=1``
     - random gaps in the ``tvalid`` and ``tready`` inputs
   * - ``+test=late_taps``
     - one set after its due strobe, one of wrong length, then on time again.
       Then nine strobes on consecutive samples, and a set that arrives eight
       strobes after its due strobe and is discarded. Then bursts of 15 and 16
       strobes during the readouts of two data symbols, so that their
       correction streams go out 14 and 15 strobes after the due strobe. Both
       sets are discarded with ``tap_late`` (cleared ahead of each), and the
       set after them swaps in on time
   * - ``+test=freeze``
     - ``freeze`` set for one symbol and cleared, each ``step`` from 0 to 4
       and one above 4
   * - ``+test=carriers``
     - full-scale carriers, boundary carriers for each bit of the stored
       previous carrier, carriers that need every quarter turn of alignment,
       half-band saturation, an order error, a missing ``tlast``, random gaps
       in ``carrier_tvalid``
   * - ``+test=overrun``
     - a readout held after 400 beats for 1,500 ``rx`` samples, short of the
       writer, then one held after 100 beats until one cycle before the writer
       overwrites the word of beats 101 to 103. A third readout is held for 6,680 ``rx`` samples, so the phase reference
       symbol pending behind it starts with 318 samples of the next symbol.
       Its group is held back until two tags wait and ends with ``tlast`` after
       three carriers, turned by pi/2. The data symbol follows it at once and
       reads the word it wrote
   * - ``+test=freeze_first``
     - ``freeze`` set before the first phase reference symbol
   * - ``+test=reset_clk``
     - ``rst_n`` alone at 4 ``clk`` cycles, mid-traffic and in each cycle of a
       loop transfer, with an access in the first cycle after it
   * - ``+test=reset_hclk``
     - ``hresetn`` alone at 2 ``hclk`` cycles, mid-traffic and in each cycle
       of a loop transfer, with an access in the first cycle after it
   * - ``+test=reset_both``
     - both resets together at their minimum lengths, from a random start
       state
   * - ``+test=registers``
     - register map, reset values, write 1 to clear, read after write,
       unmapped offsets, an access in the first cycle after each reset, with
       no ``rx_`` traffic. At the end, the ``test_mode`` rule of
       *Melitaea-ICS interface*, section Scan and test
   * - ``+test=registers +clip``
     - the registers run, then both resets and the clip case. The case holds
       a tap set of tap 0 alone, then rounded differences at both rails that
       do not clamp, single clamps and bursts of 12 of I alone, Q alone and
       both, with STATUS read in every ``hclk`` cycle around the first load.
       A write of 1 to clear in a burst, ``hresetn`` in a burst, 32 clearing
       writes swept across the carry of a single clamp, and ``rst_n`` at the
       load of a clamped sample, with the flag read and cleared in the reset

The runs must take less than 40 seconds together. Sign-off repeats each run
on the netlists, from three random starts and from all ones. The bench prints
these figures, which sign-off compares with their limits:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - FIGURE line
     - Meaning
     - Limit
   * - ``sample_interval_cycles``
     - longest gap between accepted samples while ``rx_`` offers a sample
       every cycle and ``tx_tready`` is high
     - at most 28
   * - ``sample_latency_cycles``
     - input register to output register, worst sample
     - at most 4
   * - ``tap_effect_symbols``
     - strobed symbols from the one whose carriers built a tap set to the
       first one cancelled with it
     - exactly 2

The bench derives ``tap_effect_symbols`` by polling SWAPS after each strobe and
comparing the strobe at which each swap was seen with the origin of the set.
Every run that sees a swap prints it. Sign-off takes the worst value over the
runs.

The runs miss the 40 seconds. On the checkout of release 1.5 they took 91 s in
all in sign-off's bench check (with three threads), at about 92,000 ``clk``
cycles a second in every run, for 8.39 M cycles. Verilator builds in about
22 s, which the figure leaves out. A profile of the workload run (``perf`` on
sign-off's binary) puts 49 percent of the time in Verilator's active region,
20 percent in the non-blocking region and 15 percent in computing triggers.
Each of the 129 clock gates is the kit's ``sg13g2_slgcp_1``, whose model is a
latch and an AND, so every gated clock, its latch, its enable and the flops
behind it are evaluated in the active region, about five times a ``clk``
cycle. The latch and AND lines take 35 percent of the time, and the 96 walk
assertions of ``mac_lane`` 8.6 percent. Nothing else takes 2 percent.

No change to the RTL or the design file reaches 40 s without losing a check
or the clock gating. Without the walk assertions and with one partial-sum gate
per lane the runs took 75.6 s, and a flop in place of the kit's latch model, a
diagnostic only, 54.8 s. The miss stays listed with this cause.

``signoff run signoff/melitaea.toml`` is the sign-off. It covers the bench on
RTL and netlists, coverage, mutants, equivalence, crossings, timing at both
corners with extracted parasitics, layout, power grid, IR drop, DRC and LVS. The
project's scripts cover the scan shift simulation through each chain, a
four-state Icarus run in which no control output is unknown after reset, the
floorplan and scan targets, skew at the port registers and the absence of
TopMetal2. This specification states limits only. The measured figures are
recorded with each run in ``runs/``, and those that rest on the abstract SRAM
timing models are marked as estimates.

Sign-off's draw at its default seed catches 25 of the 30 mutants over all
modules, one short of its bar of 26, and 19 of the 20 in control logic. One
further mutant of the main draw (``launch`` stuck at 1 in ``walk_control``) was
proved to change no output and was replaced. Six mutants survive, numbered as
in the draw. Four of them cannot be seen at any port, for the reasons in the
table, and each reason is checked in simulation. The other two change what the
ports do in cases that the testbench does not yet drive, and a bound check
catches each of them until a test does.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Mutant
     - Effect
     - Answered by
   * - bit 3 of ``strobe_count`` inverted in the tap bank's push-time
       compare ``strobe_count == due_strobe`` (3)
     - The compare differs only when the count reaches the due strobe in the
       push cycle. The count then still holds that value in the next cycle,
       where the entry's own compare marks it and the judge compares the count
       with the head entry directly. The count holds for at least 28 cycles,
       so no port shows it
     - ``make tap-late``, case "due strobe counted in the push cycle", which
       steps the count again in the next cycle and fails on the mutant
   * - read request on a write in the SRAM wrapper of tap bank 0, lanes 0
       and 1 (5)
     - The write-through data reach only the read register of the bank
       written, which is the shadow bank. A tap is loaded two cycles after a
       read of the active bank, and a bank that becomes active is read before
       its first tap load. No port shows it
     - check ``taps``: no tap load of bank 0 meets a write to bank 0 that no
       read has followed
   * - read register loading in every cycle, in the SRAM wrapper of
       ``symbol_i`` (6)
     - ``A_REN`` is low on every write, so ``A_DOUT`` changes only after a
       read, and the register holds the same value from the first read on.
       Capture uses it only two cycles after a read. This rests on the kit's
       model of the macro, and silicon is not checked for it
     - check ``sram``: ``A_DOUT`` of every macro stays still in every cycle
       without a read, and no cycle requests a read and a write
   * - ``!tx_tvalid`` stuck at 0 in ``tx_free`` (9)
     - ``rx_tready`` waits for ``tx_tready`` even when the output register is
       empty. Under random backpressure this only delays an acceptance, which
       the backpressure run does not time. A sink that raises ``tx_tready``
       only with ``tx_tvalid`` would stall the block
     - check ``ready``: after the interval, with the output register free or
       being emptied, ``rx_tready`` is high in the next cycle
   * - second synchronizer stage without reset, in the ``clk`` end of the
       CONTROL loop (11)
     - The clock runs during reset, so the stage takes the first stage's 0 at
       the first edge of any reset of the minimum length
     - check ``synchronizer``: every reset of every synchronizer sees a clock
       edge
   * - ``control_request`` inverted (95)
     - The request is high through ``hresetn`` and the loop runs out of
       phase. After ``rst_n`` alone the loop can stop with the request low,
       and the ``clk`` copy then keeps CONTROL's reset value and ignores
       later writes until ``hresetn``
     - check ``loop``: in both loops the request rises only while the
       synchronized acknowledge is low and falls only while it is high

The checks are in ``tb/mutant_checks.sv`` and, for ``ready``, ``loop`` and
``slots``, ``tb/handshake_checks.sv``. ``tests/mutant_checks.sh`` binds them
into the design, builds the testbench with them and repeats all runs
(``make mutant-checks``, run by ``make ci`` and ``make signoff``).
Sign-off does not run it, because its bench may not reach inside the design.
In its run at this revision (record *Carrier slots* in ``runs/``) all 12 runs
passed, with 1,488,590 checked cycles for ``walk``, 987,000 tap loads for
``taps``, 38,824,972 cycles for ``sram``, 268 resets for ``synchronizer``,
4,148 cycles with an idle sink for ``ready``, 1,801,698 request edges for
``loop``, 19,819,341 clock edges for ``word`` and 8,983,224 edges for
``slots``, 56,964 of them with 9 slots held. Run r34's ``make signoff`` gave
the same counts for the first seven. Each check was also seen to fail on a
broken copy of the design. Earlier revisions showed the first four: the walk
enable one cycle early, writes reaching the active tap bank, a read request on
every write, and ``hresetn`` pulses without an ``hclk`` edge. Release 1.6.2
showed ``ready`` failing the backpressure run with ``tx_free`` built without
``!tx_tvalid``, and ``loop`` failing every run with ``control_request``
inverted. This revision shows ``slots`` failing 11 of the 12 runs with the
carrier processor's slot count ``reserved`` reset to 1 instead of 0; the
``throughput`` run streams no corrections and passes.

The check ``slots`` holds ``carrier_tready`` to the rule of section Carrier
processor at the ports of ``melitaea``. It is not an answer to a mutant of
sign-off's draw: the fault above changes what the ports do, and the locked
testbench does not time ``carrier_tready`` beyond its 32-cycle limit. From the
ports alone the check keeps an upper bound on the slots held. The bound counts
every active carrier as streaming, so it is exact in a streaming group and only
high in a group that streams none, and it is set exact again once no active
carrier has been taken and ``estimate_tvalid`` has been low for 16 edges. The
check requires ``carrier_tready`` high after every edge that leaves fewer than
10 slots held, outside the 7 edges after a ``tlast`` beat, and that no more
slots are freed than taken. It holds its reset while ``test_mode`` is high,
because test mode opens every clock gate and is not a functional mode.

The check ``word``, also in ``tb/handshake_checks.sv``, holds each loop word
still from its request's rise until the other side can no longer capture it,
through a reset of either domain. In each reset run it also requires a reset
in every cycle of a transfer that the run's sweep reaches. The ``hresetn``
sweep of ``reset_hclk`` reaches only every other ``hclk`` cycle, and
``reset_both`` reaches every one. The check fails the four reset runs on the
design with both words' gates opened during reset.

``tests/tap_late.sh`` (``make tap-late``) drives ``tap_bank`` alone at two and
four lanes. It sends a set eight strobes after its due strobe, sets one and two
strobes early, and a last tap in the cycle of its due strobe and in the cycle
after it. It pushes due strobes that the count passed 10, 14 and 15 strobes
before, with the reached mark set, and one in the cycle that the count reaches
it, with the count stepping on in the next cycle. The block never steps the
count that fast, so only this bench shows that the push itself marks the
entry.

``tests/carrier_bench.sh due_mark`` (``make due-mark``) drives
``carrier_processor`` alone. It holds a symbol's due strobe in each place where the mark can be set: a tag
pushed with its mark, the first and second tag queue entries (also 14 and 15
strobes past), each pipeline stage, the estimate queue while
``estimate_tready`` is low, and the cycle that loads the output register. At
every ``due_push`` it compares ``due_reached`` with its own record of whether
the count has equalled the due strobe since the tag was pushed, and it checks
the mark of every later correction. It also pushes symbols whose due strobe
lies one, 14 and 15 strobes ahead in 4 bits without being reached, which must
come out unmarked. Each holding point's mark, broken in a copy of the RTL one at
a time, fails the bench.

``tests/carrier_bench.sh carrier_slots`` (``make carrier-slots``) drives
``carrier_processor`` alone, whose ``carrier_`` and ``estimate_`` ports are
those of ``melitaea``, against the slot rule of section Carrier processor. A
phase reference group and a group with no tag waiting, every bin offered in
every cycle with ``estimate_tready`` low, must be taken without a stall, and so
must a streaming group's active carriers with ``estimate_tready`` high. With
``estimate_tready`` low from a streaming group's first carrier, exactly 10
carriers must be taken in 60 edges, and after one correction is taken, one
more carrier at the second edge after it and none at the other five. With
``estimate_tready`` low from bin 764 and the path empty, bins 764 to 1,284
(10 active carriers and the 511 dropped bins) must be taken in consecutive
edges and bin 1,285 held. The bench also requires ``carrier_tready`` low at the
7 edges after every ``tlast`` beat and counts the corrections of every stream.
It passes on the RTL and fails three of its cases on the copy with
``reserved`` reset to 1: 170 edges without a transfer in the streaming group
at full rate, 9 carriers taken with ``estimate_tready`` low, and bin 1,284
held.

Risks
=====

#. The walk enable must reach all partial-sum flops within one cycle, through
   clock gates, with a load of 4,608 partial-sum flops at four lanes.
#. The broadcast operand fans out to all multipliers of all lanes.
#. Eight macro strips with pins on one edge compete with the north buses for
   routing channels.
#. The SRAM read and hold times leave little room at the slow corner, and the
   early macro clock depends on the clock tree.
#. The subtract cannot be pipelined away, and the 28-cycle schedule leaves four
   cycles beyond the walk.
#. Any unknown tap or partial sum after reset stays in the loop, because the
   output feeds the FIR's input.
#. A pending symbol is not checked for overrun while it waits. If a readout is
   stalled for about 6,100 ``rx`` samples, the pending symbol is read out with
   part of the next one and a valid tag. Only a phase reference symbol does
   harm there, because the hold after the stalled readout's overrun discards a
   data symbol. The neighbour's contract excludes the case.
