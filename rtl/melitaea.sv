// Melitaea-ICS feedback canceller

module melitaea #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        test_mode,
    input  logic        scan_enable,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic        rx_tvalid,
    output logic        rx_tready,
    input  logic [23:0] rx_tdata,
    input  logic [1:0]  rx_tuser,

    output logic        tx_tvalid,
    input  logic        tx_tready,
    output logic [23:0] tx_tdata,

    output logic        symbol_tvalid,
    input  logic        symbol_tready,
    output logic [23:0] symbol_tdata,
    output logic        symbol_tlast,

    input  logic        carrier_tvalid,
    output logic        carrier_tready,
    input  logic [19:0] carrier_tdata,
    input  logic [10:0] carrier_tuser,
    input  logic        carrier_tlast,

    output logic        estimate_tvalid,
    input  logic        estimate_tready,
    output logic [19:0] estimate_tdata,
    output logic        estimate_tlast,

    input  logic        tap_tvalid,
    output logic        tap_tready,
    input  logic [23:0] tap_tdata,
    input  logic        tap_tlast,

    input  logic        ahb_hsel,
    input  logic [7:0]  ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp
);

    // Regions of the clock gates' test enable
    localparam int SAMPLE_REGION = 0;
    localparam int WALK_REGION = 1;
    localparam int TAP_REGION = 2;
    localparam int CAPTURE_REGION = 3;
    localparam int CARRIER_REGION = 4;
    localparam int LANE_REGION = 5;
    localparam int REGIONS = LANE_REGION + LANES;

    logic                reset_n;
    logic [REGIONS-1:0]  clock_gate_bypass;

    logic                sample_accept;
    logic                strobe;
    logic                reference_flag;
    logic [3:0]          strobe_count;
    logic                cancelled_valid;
    logic [23:0]         cancelled;
    logic [19:0]         broadcast;
    logic                estimate_valid;
    logic [47:0]         lane_estimate [LANES];

    logic                swap_point;
    logic                read_enable;
    logic [4:0]          read_address;
    logic [LANES-1:0]    broadcast_load;
    logic [LANES-1:0]    tap_load;
    logic [LANES-1:0]    product_load;
    logic [LANES-1:0]    walk_enable;
    logic [LANES-1:0]    first_step;
    logic [LANES-1:0]    last_step;
    logic [LANES*24-1:0] taps;
    logic [47:0]         first_entry [LANES + 1];

    logic                active_bank;
    logic [15:0]         swap_count;
    logic                tap_late_event;
    logic                tap_length_event;
    logic                due_push;
    logic [3:0]          due_strobe;
    logic                due_reached;

    logic                tag_push;
    logic [5:0]          tag;
    logic                tag_reached;
    logic                readout_overrun_event;
    logic                carrier_order_event;
    logic                clip_event;
    logic [3:0]          control_step;
    logic                control_freeze;

    // Tie scan_out low until the flow stitches the chains
    assign scan_out = '0;

    // Open every clk-domain clock gate in test mode and during reset
    // Gated registers then see clock edges while reset_n is low, so they are
    // cleared even where a simulator starts with reset already asserted.
    reset_synchronizer #(
        .REGIONS(REGIONS)
    ) u_reset_synchronizer (
        .clk(clk),
        .reset_n(rst_n),
        .test_mode(test_mode),
        .reset_n_out(reset_n),
        .gate_bypass(clock_gate_bypass)
    );

    sample_path u_sample_path (
        .clk(clk),
        .reset_n(reset_n),
        .clock_gate_bypass(clock_gate_bypass[SAMPLE_REGION]),
        .rx_tvalid(rx_tvalid),
        .rx_tready(rx_tready),
        .rx_tdata(rx_tdata),
        .rx_tuser(rx_tuser),
        .tx_tvalid(tx_tvalid),
        .tx_tready(tx_tready),
        .tx_tdata(tx_tdata),
        .estimate_valid(estimate_valid),
        .estimate(lane_estimate[0]),
        .sample_accept(sample_accept),
        .strobe(strobe),
        .reference_flag(reference_flag),
        .strobe_count(strobe_count),
        .cancelled_valid(cancelled_valid),
        .cancelled(cancelled),
        .broadcast(broadcast),
        .clip_event(clip_event)
    );

    walk_control #(
        .LANES(LANES)
    ) u_walk_control (
        .clk(clk),
        .reset_n(reset_n),
        .clock_gate_bypass(clock_gate_bypass[WALK_REGION]),
        .sample_accept(sample_accept),
        .strobe(strobe),
        .swap_point(swap_point),
        .read_enable(read_enable),
        .read_address(read_address),
        .broadcast_load(broadcast_load),
        .tap_load(tap_load),
        .product_load(product_load),
        .walk_enable(walk_enable),
        .first_step(first_step),
        .last_step(last_step),
        .estimate_valid(estimate_valid)
    );

    // Chain the lanes, lane 0 holding taps 0 to 23
    assign first_entry[LANES] = '0;

    for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
        mac_lane #(
            .INDEX(lane),
            .LANES(LANES)
        ) u_mac_lane (
            .clk(clk),
            .reset_n(reset_n),
            .clock_gate_bypass(clock_gate_bypass[LANE_REGION + lane]),
            .broadcast_load(broadcast_load[lane]),
            .tap_load(tap_load[lane]),
            .product_load(product_load[lane]),
            .walk_enable(walk_enable[lane]),
            .first_step(first_step[lane]),
            .last_step(last_step[lane]),
            .broadcast(broadcast),
            .tap(taps[lane*24 +: 24]),
            .neighbour_first(first_entry[lane + 1]),
            .first_entry(first_entry[lane]),
            .estimate(lane_estimate[lane])
        );
    end

    tap_bank #(
        .LANES(LANES)
    ) u_tap_bank (
        .clk(clk),
        .reset_n(reset_n),
        .clock_gate_bypass(clock_gate_bypass[TAP_REGION]),
        .tap_tvalid(tap_tvalid),
        .tap_tready(tap_tready),
        .tap_tdata(tap_tdata),
        .tap_tlast(tap_tlast),
        .due_push(due_push),
        .due_strobe(due_strobe),
        .due_reached(due_reached),
        .strobe_count(strobe_count),
        .swap_point(swap_point),
        .read_enable(read_enable),
        .read_address(read_address),
        .taps(taps),
        .active_bank(active_bank),
        .swap_count(swap_count),
        .tap_late_event(tap_late_event),
        .tap_length_event(tap_length_event)
    );

    capture u_capture (
        .clk(clk),
        .reset_n(reset_n),
        .clock_gate_bypass(clock_gate_bypass[CAPTURE_REGION]),
        .cancelled_valid(cancelled_valid),
        .cancelled(cancelled),
        .strobe(strobe),
        .reference_flag(reference_flag),
        .strobe_count(strobe_count),
        .symbol_tvalid(symbol_tvalid),
        .symbol_tready(symbol_tready),
        .symbol_tdata(symbol_tdata),
        .symbol_tlast(symbol_tlast),
        .tag_push(tag_push),
        .tag(tag),
        .tag_reached(tag_reached),
        .readout_overrun_event(readout_overrun_event)
    );

    carrier_processor u_carrier_processor (
        .clk(clk),
        .reset_n(reset_n),
        .clock_gate_bypass(clock_gate_bypass[CARRIER_REGION]),
        .carrier_tvalid(carrier_tvalid),
        .carrier_tready(carrier_tready),
        .carrier_tdata(carrier_tdata),
        .carrier_tuser(carrier_tuser),
        .carrier_tlast(carrier_tlast),
        .estimate_tvalid(estimate_tvalid),
        .estimate_tready(estimate_tready),
        .estimate_tdata(estimate_tdata),
        .estimate_tlast(estimate_tlast),
        .tag_push(tag_push),
        .tag(tag),
        .tag_reached(tag_reached),
        .control_step(control_step),
        .control_freeze(control_freeze),
        .strobe_count(strobe_count),
        .due_push(due_push),
        .due_strobe(due_strobe),
        .due_reached(due_reached),
        .carrier_order_event(carrier_order_event)
    );

    registers #(
        .LANES(LANES)
    ) u_registers (
        .hclk(hclk),
        .hresetn(hresetn),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hready),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hresp(ahb_hresp),
        .clk(clk),
        .reset_n(reset_n),
        .test_mode(test_mode),
        .control_step(control_step),
        .control_freeze(control_freeze),
        .active_bank(active_bank),
        .swap_count(swap_count),
        .tap_late_event(tap_late_event),
        .tap_length_event(tap_length_event),
        .readout_overrun_event(readout_overrun_event),
        .carrier_order_event(carrier_order_event),
        .clip_event(clip_event)
    );

endmodule
