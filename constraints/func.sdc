# Functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clocks once the flow has built the tree and sources this file again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test pins at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set north_inputs [get_ports {rx_tvalid rx_tdata[*] rx_tuser[*] tx_tready symbol_tready
  carrier_tvalid carrier_tdata[*] carrier_tuser[*] carrier_tlast estimate_tready
  tap_tvalid tap_tdata[*] tap_tlast}]
set north_outputs [get_ports {rx_tready tx_tvalid tx_tdata[*] symbol_tvalid symbol_tdata[*]
  symbol_tlast carrier_tready estimate_tvalid estimate_tdata[*] estimate_tlast tap_tready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set test_inputs [get_ports {test_mode scan_enable scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6]}]
set hclk_scan_input [get_ports {scan_in[7]}]
set hclk_scan_output [get_ports {scan_out[7]}]
set_load 0.010 $north_outputs
set_load 0.010 $test_outputs
set_load 0.010 $hclk_scan_output
set_load 0.020 $ahb_outputs

# North interfaces and scan pins on clk
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 3.4 $north_inputs
set_input_delay {*}$clk_outside -min 0.0 $north_inputs
set_output_delay {*}$clk_outside -max 3.4 $north_outputs
set_output_delay {*}$clk_outside -min 0.0 $north_outputs
set_input_delay {*}$clk_outside -max 3.4 $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_output_delay {*}$clk_outside -max 3.4 $test_outputs
set_output_delay {*}$clk_outside -min 0.0 $test_outputs

# AHB-Lite on hclk
set hclk_outside [at_mean_arrival hclk]
set_input_delay {*}$hclk_outside -max 10.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Scan chain of hclk
# The hclk flops form a chain of their own, so its ends are timed on hclk
set_input_delay {*}$hclk_outside -max 3.4 $hclk_scan_input
set_input_delay {*}$hclk_outside -min 0.0 $hclk_scan_input
set_output_delay {*}$hclk_outside -max 3.4 $hclk_scan_output
set_output_delay {*}$hclk_outside -min 0.0 $hclk_scan_output

# Resets
# rst_n asserts asynchronously, no clock launches it at the pin, and a synchronizer
# follows it. Bound its paths to one clk period instead of timing them against a
# clock, and drop hold.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The fabric releases hresetn synchronously to hclk and the hclk flops take it
# directly, so it has the AHB-Lite budget, and its recovery and removal are timed
set_input_delay {*}$hclk_outside -max 10.0 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# Crossings between clk and hclk
# The CONTROL request and the status acknowledge enter clk through two-flop
# synchronizers. Bound each wire to a first stage to one clk period, and drop hold,
# which an asynchronous pair of clocks does not have.
set into_clk [get_pins {u_registers.u_control_request_sync.first_stage*/D
  u_registers.u_status_acknowledge_sync.first_stage*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to $into_clk
set_false_path -hold -from [get_clocks hclk] -to $into_clk

# The status request and the CONTROL acknowledge enter hclk the same way
set into_hclk [get_pins {u_registers.u_control_acknowledge_sync.first_stage*/D
  u_registers.u_status_request_sync.first_stage*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $into_hclk
set_false_path -hold -from [get_clocks clk] -to $into_hclk

# The CONTROL word stays still while the synchronized request loads its clk copy.
# Bound those paths in the same way, so that they are never timed as synchronous
# transfers between the two clocks.
set control_copy [get_pins {u_registers.control_step*/D u_registers.control_freeze*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to $control_copy
set_false_path -hold -from [get_clocks hclk] -to $control_copy

# The status snapshot stays still in the same way while hclk loads the sticky flags,
# the copies and the read data from it
set status_copy [get_pins {u_registers.sticky*/D u_registers.bank_copy*/D
  u_registers.swaps_copy*/D u_registers.ahb_hrdata*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $status_copy
set_false_path -hold -from [get_clocks clk] -to $status_copy

# SRAM read data
# The macros' Liberty gives A_DOUT a load limit of 6.4e-14 in a pF library. Hold these
# pins to the intended 64 fF instead.
set_max_capacitance 0.064 [get_pins *.macro/A_DOUT*]
