// AHB registers and clock-domain loops

module registers #(
    parameter int LANES = 4
) (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        ahb_hsel,
    input  logic [7:0]  ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_mode,
    output logic [3:0]  control_step,
    output logic        control_freeze,
    input  logic        active_bank,
    input  logic [15:0] swap_count,
    input  logic        tap_late_event,
    input  logic        tap_length_event,
    input  logic        readout_overrun_event,
    input  logic        carrier_order_event,
    input  logic        clip_event
);

    localparam logic [4:0] CONTROL_RESET = 5'h02;
    localparam logic [7:0] VERSION = 8'h02;
    localparam logic [15:0] SIGNATURE = 16'h4D43;

    // Take each version bit from a tie cell of its own
    // A metal-only change can then set another version by joining a bit to the other
    // supply's tie cell, without new cells.
    logic [7:0] version;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_version
        tie_cell #(
            .VALUE(VERSION[bit_index])
        ) u_version (
            .value(version[bit_index])
        );
    end

    // Status snapshot hold in clk cycles
    localparam int STATUS_GUARD = 3;

    logic                    hclk_gate_bypass;
    logic                    clk_gate_bypass;
    logic                    transfer;
    logic                    read_transfer;
    logic                    address_in_range;
    logic                    write_control;
    logic                    write_status;
    logic [4:0]              control;
    logic [4:0]              control_next;
    logic                    control_clk;
    logic [4:0]              sticky;
    logic [4:0]              sticky_next;
    logic [4:0]              sticky_clear;
    logic [4:0]              sticky_set;
    logic                    sticky_enable;
    logic                    sticky_clk;
    logic                    bank_copy;
    logic [15:0]             swaps_copy;
    logic                    bank_next;
    logic [15:0]             swaps_next;
    logic                    copy_clk;
    logic [31:0]             read_value;
    logic                    read_clk;
    logic                    control_request;
    logic                    control_request_sync;
    logic                    control_acknowledge;
    logic                    control_acknowledge_sync;
    logic                    control_acknowledge_seen;
    logic                    control_reload;
    logic [4:0]              control_word;
    logic                    control_word_clk;
    logic                    control_capture;
    logic                    control_copy_clk;
    logic [4:0]              events;
    logic [4:0]              pending_events;
    logic                    pending_enable;
    logic                    pending_clk;
    logic                    status_request;
    logic                    status_request_sync;
    logic                    status_acknowledge;
    logic                    status_acknowledge_sync;
    logic [STATUS_GUARD-1:0] status_acknowledge_history;
    logic                    status_reload;
    logic [21:0]             status_word;
    logic                    status_word_clk;
    logic                    status_capture;

    // Open the clock gates in test mode and during each domain's reset, all but the two loop
    // words' gates
    assign hclk_gate_bypass = test_mode | ~hresetn;
    assign clk_gate_bypass = test_mode | ~reset_n;

    // AHB address phase
    assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign read_transfer = transfer & ~ahb_hwrite;
    assign address_in_range = ahb_haddr[7:4] == 4'h0;

    // Hold the write target for the data phase. The data phase always completes in one cycle
    // because hreadyout is tied high, so no hready qualifier is needed here.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            write_control <= 1'b0;
            write_status <= 1'b0;
        end else begin
            write_control <= transfer & ahb_hwrite & address_in_range & (ahb_haddr[3:2] == 2'd0);
            write_status <= transfer & ahb_hwrite & address_in_range & (ahb_haddr[3:2] == 2'd1);
        end
    end

    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp = 1'b0;

    // CONTROL register
    assign control_next = write_control ? ahb_hwdata[4:0] : control;

    clock_gate u_control_gate (
        .clk(hclk),
        .enable(write_control),
        .test_enable(hclk_gate_bypass),
        .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk or negedge hresetn) begin
        if (!hresetn) begin
            control <= CONTROL_RESET;
        end else begin
            control <= ahb_hwdata[4:0];
        end
    end

    // Sticky STATUS flags, where a carried event beats a clearing write
    assign sticky_clear = write_status ? ahb_hwdata[5:1] : 5'b0;
    assign sticky_set = status_capture ? {status_word[21], status_word[3:0]} : 5'b0;
    assign sticky_next = (sticky & ~sticky_clear) | sticky_set;
    assign sticky_enable = write_status | status_capture;

    clock_gate u_sticky_gate (
        .clk(hclk),
        .enable(sticky_enable),
        .test_enable(hclk_gate_bypass),
        .gated_clk(sticky_clk)
    );

    always_ff @(posedge sticky_clk or negedge hresetn) begin
        if (!hresetn) begin
            sticky <= 5'b0;
        end else begin
            sticky <= sticky_next;
        end
    end

    // Copies of active_bank and swap_count
    assign bank_next = status_capture ? status_word[20] : bank_copy;
    assign swaps_next = status_capture ? status_word[19:4] : swaps_copy;

    clock_gate u_copy_gate (
        .clk(hclk),
        .enable(status_capture),
        .test_enable(hclk_gate_bypass),
        .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk or negedge hresetn) begin
        if (!hresetn) begin
            bank_copy <= 1'b0;
            swaps_copy <= 16'h0;
        end else begin
            bank_copy <= status_word[20];
            swaps_copy <= status_word[19:4];
        end
    end

    // Select read data from next-cycle values so a read right after a write sees it
    always_comb begin
        read_value = 32'h0;
        if (address_in_range) begin
            case (ahb_haddr[3:2])
                2'd0: read_value = {27'h0, control_next};
                2'd1: read_value = {26'h0, sticky_next, bank_next};
                2'd2: read_value = {16'h0, swaps_next};
                default: read_value = {SIGNATURE, version, 8'(LANES)};
            endcase
        end
    end

    clock_gate u_read_gate (
        .clk(hclk),
        .enable(read_transfer),
        .test_enable(hclk_gate_bypass),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_hrdata <= 32'h0;
        end else begin
            ahb_hrdata <= read_value;
        end
    end

    // CONTROL loop, hclk side
    synchronizer u_control_acknowledge_sync (
        .clk(hclk),
        .reset_n(hresetn),
        .d(control_acknowledge),
        .q(control_acknowledge_sync)
    );

    // Reload only one cycle after the acknowledge is seen low. A clk side that has just left
    // reset can still capture the old request up to three clk cycles after it falls, so the
    // word must not change before then. The seen flag resets high for the same reason.
    assign control_reload = ~control_request & ~control_acknowledge_sync & ~control_acknowledge_seen;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            control_request <= 1'b0;
            control_acknowledge_seen <= 1'b1;
        end else begin
            control_request <= control_reload | (control_request & ~control_acknowledge_sync);
            control_acknowledge_seen <= control_acknowledge_sync;
        end
    end

    // The word needs no clock edge during reset, so its gate opens in test mode only
    clock_gate u_control_word_gate (
        .clk(hclk),
        .enable(control_reload),
        .test_enable(test_mode),
        .gated_clk(control_word_clk)
    );

    // Keep the word out of reset so an hresetn pulse cannot change it under a clk-side capture
    always_ff @(posedge control_word_clk) begin
        control_word <= control_next;
    end

    // CONTROL loop, clk side
    synchronizer u_control_request_sync (
        .clk(clk),
        .reset_n(reset_n),
        .d(control_request),
        .q(control_request_sync)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            control_acknowledge <= 1'b0;
        end else begin
            control_acknowledge <= control_request_sync;
        end
    end

    assign control_capture = control_request_sync & ~control_acknowledge;

    clock_gate u_control_copy_gate (
        .clk(clk),
        .enable(control_capture),
        .test_enable(clk_gate_bypass),
        .gated_clk(control_copy_clk)
    );

    always_ff @(posedge control_copy_clk or negedge reset_n) begin
        if (!reset_n) begin
            control_step <= CONTROL_RESET[3:0];
            control_freeze <= CONTROL_RESET[4];
        end else begin
            control_step <= control_word[3:0];
            control_freeze <= control_word[4];
        end
    end

    // Collect events until a snapshot carries them
    assign events = {clip_event, carrier_order_event, readout_overrun_event, tap_length_event, tap_late_event};
    assign pending_enable = status_reload | (|events);

    clock_gate u_pending_gate (
        .clk(clk),
        .enable(pending_enable),
        .test_enable(clk_gate_bypass),
        .gated_clk(pending_clk)
    );

    always_ff @(posedge pending_clk or negedge reset_n) begin
        if (!reset_n) begin
            pending_events <= 5'b0;
        end else if (status_reload) begin
            pending_events <= 5'b0;
        end else begin
            pending_events <= pending_events | events;
        end
    end

    // Status loop, clk side
    synchronizer u_status_acknowledge_sync (
        .clk(clk),
        .reset_n(reset_n),
        .d(status_acknowledge),
        .q(status_acknowledge_sync)
    );

    // Hold the snapshot for STATUS_GUARD more cycles after the acknowledge falls and after reset.
    // An hclk-side capture of the old request can land up to three hclk cycles after the request
    // falls, which is longer than the shortest rst_n pulse.
    assign status_reload = ~status_request & ~status_acknowledge_sync & ~(|status_acknowledge_history);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            status_request <= 1'b0;
            status_acknowledge_history <= '1;
        end else begin
            status_request <= status_reload | (status_request & ~status_acknowledge_sync);
            status_acknowledge_history <= {status_acknowledge_history[STATUS_GUARD-2:0], status_acknowledge_sync};
        end
    end

    // The snapshot's gate opens in test mode only, as the CONTROL word's does
    clock_gate u_status_word_gate (
        .clk(clk),
        .enable(status_reload),
        .test_enable(test_mode),
        .gated_clk(status_word_clk)
    );

    // Keep the snapshot out of reset so an rst_n pulse cannot change it under an hclk-side capture.
    // The clip flag sits above the older bits so that they keep their places.
    always_ff @(posedge status_word_clk) begin
        status_word <= {pending_events[4] | events[4], active_bank, swap_count, pending_events[3:0] | events[3:0]};
    end

    // Status loop, hclk side
    synchronizer u_status_request_sync (
        .clk(hclk),
        .reset_n(hresetn),
        .d(status_request),
        .q(status_request_sync)
    );

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            status_acknowledge <= 1'b0;
        end else begin
            status_acknowledge <= status_request_sync;
        end
    end

    assign status_capture = status_request_sync & ~status_acknowledge;

endmodule
