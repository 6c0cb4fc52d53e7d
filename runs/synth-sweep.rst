=====================================
synth-sweep: first synthesis by LANES
=====================================

The RTL was synthesized with the flow's own settings (delay-minded ABC script,
slow-corner Liberty, SRAMs as black boxes) at each legal lane count. The
counts leave out buffers and tie cells. Area is the standard-cell area without
buffers, ties and macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - Area (um2)
     - Flops
     - Clock gates
     - Macros
   * - 2
     - 24,096
     - 441,945
     - 5,255
     - 103
     - 6
   * - 3
     - 29,209
     - 546,851
     - 6,613
     - 117
     - 8
   * - 4
     - 34,239
     - 650,425
     - 7,969
     - 129
     - 8

LANES = 4 gives the count nearest the planned 33,000 cells, so the design is
sized at four lanes (96 taps, 23.4 us of echo span). At two lanes synthesis
removes both west tap macros because no lane field lies in them, and the
floorplan script stops with FLW-901, so that row was never placed.

Not run: equivalence of the three netlists, and placement at LANES = 2.
