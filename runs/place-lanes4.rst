=========================================
place-lanes4: trial placement at 4 lanes
=========================================

The design at LANES = 4 was placed on the planned floorplan with scan flops
swapped in, clock gates, 5% derates and 0.25 ns setup uncertainty. The core is
2456.16 x 1228.50 um, sized for 52% utilization of cells and macros. The
floorplan check measured 52.6% with scan flops in.

.. image:: place_lanes4.png
   :width: 100%

Two endpoints fail setup, both in the carrier processor's alignment stage:

.. code-block:: text

   -0.023  u_carrier_processor.stage7_align_imag[3]$_DFF_PN0_/Q
           -> u_carrier_processor.g_buffer[1].g_field[0].stored_estimate[6]$_DFF_PN0_/D
   -0.023  u_carrier_processor.stage7_align_imag[3]$_DFF_PN0_/Q
           -> u_carrier_processor.g_buffer[0].g_field[0].stored_estimate[6]$_DFF_PN0_/D

That is within the 5% of the period (0.43 ns) allowed before routing. The next
path, ``u_walk_control.last_step[0]`` to a lane's last partial-sum entry, has
+0.27 ns and spends about 2 ns driving a large load from one flop.

Hold with ideal clocks is -0.74 ns, on 309 SRAM input pins at the fast corner
and 329 at the slow corner. The macros' early clock of the plan, or hold
buffers, must cover these at the clock-tree stage.

``signoff run --early`` on this database passed lock, sdc (23 of 23),
constrained (19 of 19) and exceptions (3 of 3). The floorplan check reported no
miss: channels of 137.52 um (symbol pair), 103.50 um (carrier pair) and
60.32 um (between pairs and in both tap gaps), a lane band of 464.84 um, 165
north pins on Metal4 in the pin-order file's order.

Not run: global routing and its congestion map, the clock tree, and the shift
mode in the flow. The scan chains were not stitched.
