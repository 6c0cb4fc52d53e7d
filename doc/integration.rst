==============================
Melitaea-ICS integration notes
==============================

``melitaea`` is delivered as one flat hard macro on IHP SG13G2. Its six stream
interfaces leave on the north edge, where the transform and front-end block
abuts, and AHB-Lite, clocks, resets and scan leave on the south edge. The
block's signals route on Metal1 to Metal5 and its supply grid ends on
TopMetal1, so TopMetal2 over the whole block is left to the chip.

Every figure in these notes comes from the final layout of run r34 in
``runs/`` (release 1.6.2, the compact outline of the 125 MHz grade), read from
the views that ``make views`` wrote for it, and from sign-off's output on that
layout. The figures will change with the next layout, and
``scripts/integration_figures.py`` prints the tables below from a new set of
views (section Hand-off views).

Changes in release 1.6.2
========================

Release 1.6.2 is release 1.6.1 with one mend, laid out again in the same
outline. ID reads 0x4D430204 as before, and the abstract is byte for byte
release 1.6's. For the integrator it changes the following:

- Late tap sets. A set is now discarded with ``tap_late`` however many strobes
  pass between its due strobe and its correction stream. Release 1.6.1 kept a
  set whose stream went out 14 or 15 strobes after its due strobe and swapped
  it in 16 strobes late, with ``tap_tready`` low meanwhile.
- The Liberty timing and the clock latency, from a new layout (tables below).
- Power. Sign-off reads 51.94 mW at the workload at 125 MHz, of which the
  clock network 20.29 mW, where release 1.6.1 read 51.79 and 20.19 mW.

Changes in release 1.6.1
========================

Release 1.6.1 is release 1.6 with three mends, laid out again in the same
outline. ID reads 0x4D430204 as before, and the abstract is byte for byte
release 1.6's. For the integrator it changes the following:

- ``hresetn``. The models carry a recovery and a removal arc to ``hclk`` where
  release 1.6 had a setup arc, and the release must now be timed at the top
  (section Clocks, resets and modes).
- Late tap sets. Release 1.6 kept a set 8 to 15 strobes late and swapped it in
  16 strobes after its due strobe, with ``tap_tready`` low meanwhile. Release
  1.6.1 discarded it, but not one whose stream went out 14 or 15 strobes after
  its due strobe (mended in release 1.6.2).
- The loop words. A reset of either domain no longer reloads the CONTROL word
  or the status snapshot, so the ``clk`` copy of CONTROL and the ``hclk``
  copies of STATUS and SWAPS never take a word that was changing.
- The Liberty timing and the clock latency, from a new layout (tables below).
- Power. Sign-off reads 51.79 mW at the workload at 125 MHz, of which the
  clock network 20.19 mW, where release 1.6 read 51.17 and 19.69 mW.

Changes in release 1.6
======================

Release 1.6 is release 1.5's function, registers, memories, ``clk`` at 8.0 ns
and pin order in a die a fifth smaller, with spare cells for metal-only fixes.
ID reads the same value as in release 1.5, 0x4D430204, and its version field
now comes from one tie cell a bit, so a later metal-only change can set
another. For the integrator it changes the following:

- The LEF footprint. The die is 2231.52 x 1111.32 um (2,479,933 um2), where
  release 1.5's was 2476.32 x 1251.18 um (3,098,322 um2). The abstract is new.
- The pin positions. The order along each edge is unchanged, and so are the
  ``symbol_``, ``carrier_`` and ``estimate_`` interfaces' x positions, which
  follow the macros below them. The ``tap_``, ``rx_`` and ``tx_`` interfaces
  move west by 40.8 to 204.0 um with the narrower east column, and the south
  pins move west by 152 to 305 um (table in section Outline and pins). The
  north pins now stand at y = 1111.32 um.
- The supply straps. ``VDD`` and ``VSS`` each have 37 TopMetal1 straps, where
  release 1.5 had 41, at the same pitch and offset.
- The Liberty timing and the clock latency, from a new layout (tables below).
- Power. Sign-off reads 51.17 mW at the workload at 125 MHz, of which the
  clock network 19.69 mW, where release 1.5 read 48.18 and 18.04 mW.

Changes in release 1.5
======================

Release 1.5 is the 125 MHz speed grade: release 1.4's function, registers,
outline, pins, pin order and memories, implemented again from the RTL and
closed with ``clk`` at 8.0 ns in function at the slow corner. ``hclk``, the
scan shift clocks and the port budgets outside the block (3.4 ns on the north
streams, 10 ns on AHB-Lite) are those of release 1.4. ID reads the same value
as in release 1.4. For the integrator it changes the following:

- The Liberty timing. Every arc is new, from a new layout, and the
  functional models are written at 8.0 ns. The tables below give the figures;
  against release 1.4 the worst clock to output on ``tx_`` fell from 4.188 to
  3.547 ns and on ``tap_`` rose from 2.396 to 3.521 ns at the slow corner.
- The clock latency. The ``clk`` tree is a new structure of five regions
  (section Clocks, resets and modes), with an insertion delay of 0.661 to
  2.741 ns at the slow corner, where release 1.4 read 0.761 to 2.683 ns. The
  ``hclk`` pin's capacitance is 0.019 pF, where it was 0.031 pF.
- The port timing inside the block. Sign-off holds every north port to the
  same 3.4 ns outside, now against an 8.0 ns period, so the block keeps
  4.6 ns less the uncertainty for its own side.
- Power. Sign-off reads 48.18 mW at the workload at 125 MHz, of which the
  clock network 18.04 mW, where release 1.4 read 45.37 mW at 117.5 MHz.

The LEF is unchanged: the abstract of release 1.5 is byte for byte that of
release 1.4, so the footprint, the pins, their layers and the supply straps
stay where they were.

Changes in release 1.4
======================

Release 1.4 is release 1.3's routed layout with one functional ECO. STATUS[5]
is the new ``output_clip`` flag, set when a cancelled sample was clamped at the
subtract, and ID reads version 0x02 (0x4D430204 at four lanes). Writing 1 to
bit 5 of STATUS clears the flag, so ``ahb_hwdata[5]`` is now read, and the
functional models carry its setup and hold arcs. No pin, pin position, budget,
latency or sample value changed. *Melitaea-ICS interface*, section Output clip
flag, gives the flag's timing and what each reset does to it.

Outline and pins
================

The die is 2231.52 x 1111.32 um with its origin at the lower left corner, and
the core is 2211.36 x 1088.64 um inside it. The abstract covers the whole die
on Metal1 to Metal5 and on TopMetal1, except each pin and its spacing, so a
route at the top reaches a pin from the block's edge. It contains no TopMetal2.

Every signal pin is a Metal4 rectangle of 0.24 x 1.0 um that touches the die
edge, centred on the 0.48 um Metal4 track grid. Within an interface the pins
follow each other at 2.40 um (five tracks), in the order of the pin-order file
``flow/pin_order.txt``, from west to east and bit 0 first. Each interface
starts at the position in the table below, and the LEF gives every pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - First pin x (um)
     - Last pin x (um)
   * - ``symbol_``
     - north
     - 27
     - 371.52
     - 433.92
   * - ``carrier_``
     - north
     - 34
     - 1011.84
     - 1091.04
   * - ``estimate_``
     - north
     - 23
     - 1416.96
     - 1469.76
   * - ``tap_``
     - north
     - 27
     - 1755.36
     - 1817.76
   * - ``rx_``
     - north
     - 28
     - 1928.16
     - 1992.96
   * - ``tx_``
     - north
     - 26
     - 2104.80
     - 2164.80
   * - ``ahb_``
     - south
     - 82
     - 174.24
     - 368.64
   * - ``hclk``, ``hresetn``
     - south
     - 2
     - 378.24
     - 380.64
   * - ``clk``, ``rst_n``
     - south
     - 2
     - 1345.44
     - 1347.84
   * - ``scan_``
     - south
     - 17
     - 1357.44
     - 1395.84
   * - ``test_mode``
     - south
     - 1
     - 1405.92
     - 1405.92

The north order is the neighbour's, because that block has no room to reorder
its pins. Each interface of its forward transform (``symbol_``, ``carrier_``),
inverse transform (``estimate_``, ``tap_``) and front end (``rx_``, ``tx_``)
therefore stands together. The floorplan check holds the final layout to this
order, to the layer and to the pitch, and it fails when an AHB-Lite, clock,
reset or scan port is not on the south edge or a stream port is not on the
north edge.

The abstract carries no antenna figures, so a net that crosses the block's edge
can break the antenna rule in the chip's GDS while the router's antenna check
passes. Before global routing at the top, put an antenna diode
(``sg13g2_antennanp``) beside each input pin of the block and beside each gate
that a block output drives, and run the kit's antenna deck on the chip's GDS.

Each port is registered next to its pin, and no combinational path runs from
an input port to an output port. The north ports are constrained with 3.4 ns
outside the block, in and out, and the AHB-Lite ports with 10 ns. The budgets
inside are derived in *Melitaea-ICS specification*, section Timing budgets.

Supplies
========

``VDD`` and ``VSS`` are the TopMetal1 straps of the block's grid. You connect
them from the chip's TopMetal2 grid with TopVia2 where the straps cross it.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - First strap x (um)
     - Strap y (um)
   * - ``VDD``
     - 37
     - 4.00
     - 60.00
     - 53.08
     - 11.12 to 1100.20
   * - ``VSS``
     - 37
     - 4.00
     - 60.00
     - 23.08
     - 10.71 to 1100.61

``VDD`` also has a TopMetal1 shape of 4 um width at x = 1330.98 um, from y =
29.61 to 106.47 um in the gap between the lower tap macros, which is part of
its pin. Note that
the chip's straps over the block must keep 5 um between TopMetal2 lines where
one is wider than 5 um and they run side by side for more than 50 um (rule
TM2.bR of the PDK).

The static IR-drop limit is 3 percent of the supply on each rail, from the
chip's supply to every cell and macro pin of the block. Sign-off measured the
block's own share from its TopMetal1 pins, fed ideally, at the workload power
and a 1.20 V supply. The rest is what the chip's grid may drop down to those
pins at that power.

.. list-table::
   :header-rows: 1

   * - Net
     - Block drop
     - Left to the chip
   * - ``VDD``
     - 0.130 % (1.56 mV)
     - 2.870 % (34.4 mV)
   * - ``VSS``
     - 0.116 % (1.39 mV)
     - 2.884 % (34.6 mV)

Clocks, resets and modes
========================

Both clocks enter on the south edge and are asynchronous to each other. The
tree of ``clk`` runs from its pin up a spine through the gaps between the tap
macros, with one trunk for each of five regions grouped by the data flow
(*Melitaea-ICS specification*, section Clocks, resets and modes). Its trunks,
branches and clusters are routed on Metal4 and Metal5, and its leaf nets like
signals. Two ``sg13g2_buf_16`` root buffers are the only load on the pin. The
insertion delay below runs from the clock pin to the earliest and the latest
register, without a driver at the pin. Your driver into the clock pin sees the
pin capacitance and adds its own delay. The project's clock report on the
routed layout of r34 gives a mean ``clk`` insertion of 2.160 ns at the slow
corner over 8,299 flops, the eight SRAM macros clocked 1.17 to 1.23 ns ahead
of that mean, and the 215 port registers within 0.368 ns of it. That report
counts the clock pins of the gates whose enable a port drives; sign-off reads a
port-register skew of 0.228 ns and a mean ``clk`` arrival of 2.145 ns on
the same layout.

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Insertion delay, slow (ns)
     - Insertion delay, fast (ns)
     - Pin capacitance, slow (pF)
   * - ``clk``
     - 125 MHz (8.0 ns) in function, 25 MHz in scan shift
     - 0.766 to 2.795
     - 0.335 to 1.234
     - 0.036
   * - ``hclk``
     - 50 MHz (20 ns) in function, 25 MHz in scan shift
     - 0.476 to 0.544
     - 0.202 to 0.233
     - 0.021

The Liberty models carry the insertion delay as the clock tree path of each
clock pin, and every arc of a port already contains it. Time the block with
propagated clocks once the chip's tree is built. With ideal clocks, the timer
takes the clock tree path off every arc, as for a tree that is yet to be
balanced.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Assertion and release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - active low, asserted at any time. The block synchronizes its release
       through three flops, which ``test_mode`` bypasses
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - active low, released synchronously to ``hclk`` by the fabric, as AMBA
       requires. The block uses it directly

The lengths keep each crossing loop idle long enough for the other domain to
see it. Each reset can be applied alone, and what it does at the ports is given
in *Melitaea-ICS interface*, section Resets. In the Liberty models ``rst_n`` has
a setup arc and no hold arc. The block bounds its paths to one ``clk`` period
without clock latency and drops hold on them, because a synchronizer follows
it, and you should constrain it the same way at the top.

``hresetn`` has a recovery and a removal arc to ``hclk`` in the models. The
block times it as an ``hclk`` input with the AHB-Lite budget (10 ns maximum,
0 ns minimum) in both modes. At the top, you must time its removal as well as
its recovery against ``hclk``. A release that reaches the ``hclk`` flops before
their clock edge takes them out of reset one cycle early, and at that edge
CONTROL can load the write data instead of its reset value.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_enable``
     - ``clk`` and ``hclk``
   * - ``func``
     - 0
     - 0
     - 125 MHz and 50 MHz
   * - ``shift``
     - 1
     - 1
     - both at 25 MHz, in phase

Both pins are static in each mode. You must change ``test_mode`` only while
``rst_n`` is asserted, and assert ``rst_n`` again after you lower it.

Port timing
===========

The table gives the worst arc of each interface in the functional models, with
10 fF on each output. Clock to output and the setup and hold times count from
the clock pin and include the insertion delay, and a negative setup time means
that data may arrive after the edge at the pin. A hold time is the largest of
the margins to the interface's registers, as the model writer keeps it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock to output, slow (ns)
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Clock to output, fast (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - ``symbol_``
     - 2.779
     - 1.573
     - 0.943
     - 1.213
     - 0.388
     - 0.511
   * - ``carrier_``
     - 2.963
     - 0.134
     - 1.079
     - 1.295
     - -0.122
     - 0.595
   * - ``estimate_``
     - 2.914
     - 1.924
     - 0.789
     - 1.291
     - 0.497
     - 0.505
   * - ``tap_``
     - 3.628
     - -0.707
     - 1.307
     - 1.446
     - -0.361
     - 0.551
   * - ``rx_``
     - 2.670
     - -0.804
     - 1.070
     - 1.099
     - -0.343
     - 0.441
   * - ``tx_``
     - 3.199
     - -0.913
     - 1.238
     - 1.266
     - -0.421
     - 0.542
   * - ``ahb_``
     - 1.132
     - 1.398
     - 0.097
     - 0.471
     - 0.523
     - 0.057

Contract with the neighbour
===========================

The block and the neighbouring transform block form a loop. Every stream is
AXI4-Stream on ``clk``. A beat is transferred at an edge where ``tvalid`` and
``tready`` are both high, and the sender keeps ``tvalid`` and its payload still
until then. The block's ``tvalid`` and ``tready`` outputs come from flops. Each
of its inputs holds room for one beat that arrives in the cycle after it lowers
``tready``. The exceptions are ``rx_`` and ``carrier_``. The ``tready``
register of ``rx_`` takes ``rx_tvalid`` from the pin and falls in the cycle
after each transfer, and that of ``carrier_`` takes ``carrier_tvalid`` and
``carrier_tlast`` from the pins. The fields of each stream are given in
*Melitaea-ICS interface*, section Streams.

The block relies on the neighbour for the following:

#. Each readout on ``symbol_`` is transferred within 1,024 ``rx`` samples
   (250 us) of its symbol's completion. A later readout is padded with zeros
   and flagged as ``readout_overrun``, and a readout still running about 6,100
   samples after its symbol completed corrupts the next readout without a
   flag.
#. Exactly one carrier group goes back on ``carrier_`` for each readout, after
   that readout's ``tlast``, in ascending bin order, with ``tlast`` on bin
   2,047.
#. For the corrections of symbol ``m`` on ``estimate_``, the tap set returned
   on ``tap_`` is the taps that were in use during symbol ``m`` plus the
   inverse transform of the corrections. Tap ``t`` weights the cancelled
   sample ``t+1`` samples back, at 4.096 MS/s.
#. One tap set of exactly ``TAPS`` = 24 x ``LANES`` = 96 beats goes back for
   each correction stream, in the order of the streams.
#. The neighbour restarts its side of the streams when ``rst_n`` is asserted.

The set for symbol ``m`` is due at the strobe that starts symbol ``m+2``
(``rx_tuser[0]`` on an accepted sample, symbols counted modulo 16 by strobes
only). It takes effect from that strobe's sample on.

.. list-table::
   :header-rows: 1

   * - Last tap of the set for symbol ``m``
     - Outcome
   * - transferred before or in the cycle in which strobe ``m+2`` is accepted
     - the set waits in the shadow bank and swaps in at strobe ``m+2``.
       ``tap_tready`` is low while it waits
   * - transferred after that cycle
     - the set is discarded and ``tap_late`` is set, once the first swap
       since ``rst_n`` has taken place
   * - with a count other than ``TAPS``
     - the set is discarded, ``tap_length`` is set and the due strobe of that
       stream is dropped

In normal operation the corrections of symbol ``m`` stream during symbol
``m+1``, and the set is complete long before strobe ``m+2``. Across the null
symbol, the set from symbol 75 waits for the first strobe of the next frame.
``model/neighbour.py`` is the model of the neighbour that the test vectors use,
and you can take it as the reference for the transforms' scaling.

Hand-off views
==============

``make views`` writes the views from the final routed database into the
``views`` folder next to the flow's results, one OpenROAD session for the
abstract and one for each mode and corner of the timing models
(``flow/views.tcl``). ``make views-commit`` copies the abstract and the two
functional models into ``views/`` of the repository, and each copy starts with
a line that names its generator.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``melitaea.gds``
     - the layout, with the SRAM macros
   * - LEF
     - ``melitaea.lef``
     - abstract with the signal pins, the TopMetal1 supply pins and the
       obstructions on Metal1 to TopMetal1
   * - Liberty, slow
     - ``melitaea_func_slow_1p08V_125C.lib``
     - 1.08 V, 125 C, maximum RC, functional mode
   * - Liberty, fast
     - ``melitaea_func_fast_1p32V_m40C.lib``
     - 1.32 V, -40 C, minimum RC, functional mode
   * - Liberty, scan shift
     - ``melitaea_shift_slow_1p08V_125C.lib``, ``melitaea_shift_fast_1p32V_m40C.lib``
     - as above, with ``test_mode`` and ``scan_enable`` at 1, which gives the
       scan ports their arcs
   * - netlist
     - ``melitaea.v``, ``melitaea.pg.v``
     - Verilog with scan chains and clock gates, the second one with ``VDD``
       and ``VSS``
   * - SPEF
     - ``melitaea_slow_1p08V_125C.spef``, ``melitaea_fast_1p32V_m40C.spef``
     - parasitics extracted from the final layout, at maximum and minimum RC
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - each mode's constraints as sign-off reads them. They source the
       sign-off command's port-budget helper (``/opt/signoff/sdc.tcl``)
   * - pin order
     - ``pin_order.txt``
     - the contract with the neighbour

The kit's OpenRCX rules hold one nominal corner. The SPEF of the slow corner
takes its capacitance 12 percent up and the fast one 12 percent down, as
sign-off's corners do. Each timing model is written from its mode's SDC without
the driving cell on the inputs, because the model writer would count that cell
into every arc. The models carry no derate, so you apply the chip's on-chip
variation to them at the top.

``scripts/integration_figures.py`` prints the tables of these notes from the
views of a run and from sign-off's output of the same layout, with the run's
name in their heading.

``make views-check`` reads the views back (``scripts/check_views.py``). It
compares the pins of the abstract and of every model with the netlist's ports,
directions and the pin-order file's layers, and checks the supply pins and the
obstructions. For each functional model, it times the model in a wrapper and
the routed design with sign-off's parasitics, both without derate, and compares
the clock to output of ``symbol_tdata[0]`` and the setup time of
``rx_tdata[0]``. They must agree within 1 percent or 0.5 ps, the tolerance that
sign-off allows a rebuilt Liberty figure. The routed session is also held to
sign-off's own slack of both ports with the SDC as sign-off reads it. On run
r22 the model and the routed design were 0.49 ps apart at most, and the slacks
equaled sign-off's. The check on r34 runs in ``make signoff``. The scan shift models are compared by their pins
only.
