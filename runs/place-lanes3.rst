==============================================
place-lanes3: exceptions lost after scan swap
==============================================

The first placement of the real RTL at LANES = 3 reported a worst setup slack
of -3.23 ns, on an AHB input path timed against 8.51 ns:

.. code-block:: text

   Startpoint: ahb_haddr[6] (input port clocked by hclk)
   Endpoint: u_registers.ahb_hrdata[12]$_DFF_PN0_
                             8.51    8.51   max_delay
                                   -3.23   slack (VIOLATED)

An AHB input has 10 ns of its 20 ns period, and no exception in the SDC names
that path. The cause was the scan swap at the floorplan. ``scan_replace``
puts a new instance in place of every flop, and the SDC that the flow wrote
afterwards had lost every ``-to`` pin of the crossing exceptions, so the
bound of one ``clk`` period became ``set_max_delay -from [get_clocks clk]``
and the hold false path covered whole clocks.

``flow/scan.tcl`` now clears the timer and reads the SDC again after the
swap. ``scripts/check_floorplan.py`` fails when an exception in the flow's
SDC covers a whole clock, which it reported on this run ("6 on whole
clocks"). Timed again with the SDC read afresh, the same placement had a
worst setup slack of +0.07 ns and hold of -0.73 ns on SRAM inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow report
     - SDC read again
   * - WNS (ns)
     - -3.23
     - +0.07
   * - TNS (ns)
     - -139.37
     - 0.00
