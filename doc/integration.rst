==============================
Melitaea-ICS integration notes
==============================

``melitaea`` is delivered as one flat hard macro on IHP SG13G2. Its wide
stream interfaces leave on the north edge, where the transform and front-end
block abuts. AHB-Lite, clocks, resets and scan are on the south edge. The
outline is a rectangle of about 2:1 with the long edge north, and its size is
fixed from the first synthesis. Take the size and the pin positions from the
delivered LEF.

Pins
====

The north pin order is the neighbour's, because that block has no room to
reorder its pins. It is kept in ``flow/pin_order.txt``, which the floorplan
reads and the hand-off includes. Each edge line names the edge and the pin
layer, and each following line lists one interface. Interfaces and bus bits go
from west to east in the order listed, bit 0 first.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Interfaces, west to east
   * - north
     - Metal4
     - ``symbol_``, ``carrier_``, ``estimate_``, ``tap_``, ``rx_``, ``tx_``
   * - south
     - Metal4
     - ``ahb_``, ``hclk`` and ``hresetn``, ``clk`` and ``rst_n``, ``scan_``,
       ``test_mode``

Each interface of the neighbour's forward transform (``symbol_``,
``carrier_``), inverse transform (``estimate_``, ``tap_``) and front end
(``rx_``, ``tx_``) thus sits together. Each port is registered next to its
pin, and no combinational path runs from an input to an output. The north
ports are constrained with 3.4 ns outside the block, in and out, and the
AHB-Lite ports with 10 ns. The budgets inside are derived in *Melitaea-ICS
specification*, section Timing budgets.

Supplies
========

``VDD`` and ``VSS`` are the TopMetal1 straps of the block's grid, which are its
supply pins. You connect them from the chip's TopMetal2 grid. The block
contains no TopMetal2 shape, so the chip can route its TopMetal2 straps over
the block freely. Note that the chip's straps over the block must still keep
5 um between TopMetal2 lines where one is wider than 5 um and they run side by
side for more than 50 um (rule TM2.bR of the PDK).

The block's static IR drop limit is 3 percent on each rail, measured from its
TopMetal1 pins. The drop in the chip's grid down to those pins adds to it, so
the chip's share is its total budget less these 3 percent.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 117.5 MHz (8.51 ns) in function, 25 MHz in scan shift
   * - ``hclk``
     - 50 MHz (20 ns) in function, asynchronous to ``clk``, 25 MHz in scan
       shift
   * - ``rst_n``
     - active low, asserted at any time, at least 4 ``clk`` cycles. The block
       synchronizes its release
   * - ``hresetn``
     - active low, at least 2 ``hclk`` cycles, released synchronously to
       ``hclk`` by the fabric. The block uses it directly
   * - ``test_mode``
     - 0 in function, 1 in scan. Static in each mode
   * - ``scan_enable``
     - 0 in function, 1 in scan shift

The clock tree of ``clk`` enters from its south pin through the gap between the
lower tap macros. Each reset can be applied alone. What each one does at the
ports is given in *Melitaea-ICS interface*, section Resets.

Contract with the neighbour
===========================

The block and the neighbouring transform block form a loop, and the block
relies on the neighbour for the following:

#. Each readout on ``symbol_`` is transferred within 1,024 ``rx`` samples
   (250 us) of its symbol's completion. A slower readout is padded with zeros,
   and a much slower one can corrupt the next readout without a flag.
#. Exactly one carrier group goes back on ``carrier_`` for each readout, in
   ascending bin order, with ``tlast`` on bin 2,047.
#. For the corrections of symbol ``m`` on ``estimate_``, the tap set returned
   on ``tap_`` is the taps that were in use during symbol ``m`` plus the
   inverse transform of the corrections. Tap ``t`` weights the cancelled
   sample ``t+1`` samples back, at 4.096 MS/s.
#. One tap set of exactly ``TAPS`` = 24 x ``LANES`` beats goes back for each
   correction stream, in order, complete before the strobe that starts symbol
   ``m+2``. A late set or one of the wrong length is discarded and flagged in
   STATUS, and the next set is taken normally.
#. The neighbour restarts its side of the streams when ``rst_n`` is asserted.

``model/neighbour.py`` is the model of the neighbour that the test vectors
use, and you can take it as the reference for the transforms' scaling.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the layout, with the SRAM macros
   * - LEF
     - abstract with the pins and the TopMetal1 supply straps
   * - Liberty, slow
     - 1.08 V, 125 C
   * - Liberty, fast
     - 1.32 V, -40 C
   * - netlist
     - Verilog with scan chains and clock gates
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - the constraints of each mode (``func``, ``shift``)
   * - pin order
     - ``flow/pin_order.txt``

Each view comes from the final routed database of a clean build. The state of
sign-off, and any target that is not met yet, are given in the README and in
``runs/``.
