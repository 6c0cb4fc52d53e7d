// Tap bank and loader

module tap_bank #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                reset_n,
    input  logic                clock_gate_bypass,

    input  logic                tap_tvalid,
    output logic                tap_tready,
    input  logic [23:0]         tap_tdata,
    input  logic                tap_tlast,

    input  logic                due_push,
    input  logic [3:0]          due_strobe,
    input  logic                due_reached,
    input  logic [3:0]          strobe_count,
    input  logic                swap_point,

    input  logic                read_enable,
    input  logic [4:0]          read_address,
    output logic [LANES*24-1:0] taps,

    output logic                active_bank,
    output logic [15:0]         swap_count,
    output logic                tap_late_event,
    output logic                tap_length_event
);

    localparam int QUEUE_DEPTH = 4;

    logic        port_clk;
    logic        port_valid;
    logic        port_ready_seen;
    logic [23:0] port_data;
    logic        port_last;

    logic        held;
    logic        pending;
    logic        accept;
    logic        ready_next;

    logic        index_clk;
    logic [4:0]  word_index;
    logic [2:0]  lane_index;
    logic        set_full;
    logic        set_end;
    logic        length_error;

    logic [3:0]  due_entry [QUEUE_DEPTH];
    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic [2:0]  queue_count;
    logic        queue_pop;
    logic        queue_push;
    logic        queue_empty;
    logic [3:0]  head_due;
    logic [QUEUE_DEPTH-1:0] entry_reached;
    logic        set_late;

    logic        waiting;
    logic        waiting_next;
    logic        set_waits;
    logic        waiting_due_clk;
    logic [3:0]  waiting_due;
    logic        armed;
    logic        taps_valid;
    logic        swap;

    logic        write_clk;
    logic        write_enable;
    logic [4:0]  write_address;
    logic [3:0]  write_field;
    logic [23:0] write_tap;
    logic [63:0] write_data;
    logic [63:0] east_mask;
    logic [63:0] west_mask;

    logic        swap_clk;

    logic [1:0]  bank_enable;
    logic [1:0]  bank_write;
    logic [5:0]  bank_address [2];
    logic [1:0]  west_enable;
    logic [63:0] bank_read [2][2];

    // Register the tap port
    clock_gate u_port_gate (
        .clk(clk),
        .enable(tap_tready),
        .test_enable(clock_gate_bypass),
        .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
        port_data <= tap_tdata;
        port_last <= tap_tlast;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            port_valid <= 1'b0;
            port_ready_seen <= 1'b0;
        end else begin
            port_valid <= tap_tvalid;
            port_ready_seen <= tap_tready;
        end
    end

    // Accept a tap unless a complete set waits
    // A tap that arrives in the cycle after a set completes stays in the port
    // register, which tap_tready no longer clocks, until the swap.
    assign pending = held || (port_valid && port_ready_seen);
    assign accept = pending && !waiting;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            held <= 1'b0;
        end else begin
            held <= pending && waiting;
        end
    end

    // Track the tap position in its set
    // lane_index stops at LANES, so taps past the end are accepted but not
    // written.
    assign set_end = accept && port_last;
    assign set_full = lane_index == 3'(LANES - 1) && word_index == 5'd23;

    clock_gate u_index_gate (
        .clk(clk),
        .enable(accept && (port_last || lane_index != 3'(LANES))),
        .test_enable(clock_gate_bypass),
        .gated_clk(index_clk)
    );

    always_ff @(posedge index_clk or negedge reset_n) begin
        if (!reset_n) begin
            word_index <= '0;
            lane_index <= '0;
        end else if (set_end) begin
            word_index <= '0;
            lane_index <= '0;
        end else if (word_index == 5'd23) begin
            word_index <= '0;
            lane_index <= lane_index + 3'd1;
        end else begin
            word_index <= word_index + 5'd1;
        end
    end

    // Queue the due strobes
    assign queue_empty = queue_count == '0;
    assign queue_pop = set_end && !queue_empty;
    assign queue_push = due_push && (queue_count != 3'(QUEUE_DEPTH) || queue_pop);
    assign head_due = due_entry[queue_head];

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : due_slot
        logic       entry_clk;
        logic [3:0] stored_due;

        clock_gate u_entry_gate (
            .clk(clk),
            .enable(queue_push && queue_tail == 2'(entry)),
            .test_enable(clock_gate_bypass),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored_due <= due_strobe;
        end

        assign due_entry[entry] = stored_due;

        // Mark the entry once its strobe is counted
        // The push carries the mark that the symbol has held since its completion, so an entry
        // whose due strobe was counted before the push starts reached, however long ago.
        logic reached;

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                reached <= 1'b0;
            end else if (queue_push && queue_tail == 2'(entry)) begin
                reached <= due_reached || strobe_count == due_strobe;
            end else if (strobe_count == stored_due) begin
                reached <= 1'b1;
            end
        end

        assign entry_reached[entry] = reached;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end else begin
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            if (queue_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (queue_push && !queue_pop) begin
                queue_count <= queue_count + 3'd1;
            end else if (queue_pop && !queue_push) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    // Judge a finished set
    // A set is late once its due strobe has been counted, however long ago. The set is
    // judged in the cycle after its last tap's transfer, and strobe_count rises two cycles
    // after the strobe sample's transfer, so a last tap transferred in the cycle of its due
    // strobe is judged first, waits, and swaps in at that strobe.
    assign set_late = queue_empty || entry_reached[queue_head] || strobe_count == head_due;
    assign length_error = set_end && !set_full;

    // Swap at the due strobe
    assign swap = swap_point && waiting && strobe_count == waiting_due;
    assign set_waits = set_end && set_full && !set_late;
    assign waiting_next = swap ? 1'b0 : (waiting || set_waits);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            waiting <= 1'b0;
            armed <= 1'b0;
            taps_valid <= 1'b0;
            active_bank <= 1'b0;
            tap_late_event <= 1'b0;
            tap_length_event <= 1'b0;
        end else begin
            waiting <= waiting_next;
            if (swap) begin
                armed <= 1'b1;
                taps_valid <= 1'b1;
                active_bank <= !active_bank;
            end
            tap_late_event <= set_end && set_full && set_late && armed;
            tap_length_event <= length_error;
        end
    end

    clock_gate u_waiting_due_gate (
        .clk(clk),
        .enable(set_waits),
        .test_enable(clock_gate_bypass),
        .gated_clk(waiting_due_clk)
    );

    always_ff @(posedge waiting_due_clk or negedge reset_n) begin
        if (!reset_n) begin
            waiting_due <= '0;
        end else begin
            waiting_due <= head_due;
        end
    end

    clock_gate u_swap_gate (
        .clk(clk),
        .enable(swap),
        .test_enable(clock_gate_bypass),
        .gated_clk(swap_clk)
    );

    always_ff @(posedge swap_clk or negedge reset_n) begin
        if (!reset_n) begin
            swap_count <= '0;
        end else begin
            swap_count <= swap_count + 16'd1;
        end
    end

    // Raise tap_tready again once nothing waits
    assign ready_next = !waiting_next && !(pending && waiting);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tap_tready <= 1'b0;
        end else begin
            tap_tready <= ready_next;
        end
    end

    // Stage the write into the shadow bank
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_enable <= 1'b0;
            write_address <= '0;
            write_field <= '0;
        end else begin
            write_enable <= accept && lane_index != 3'(LANES);
            write_address <= word_index;
            write_field <= 4'b0001 << lane_index[1:0];
        end
    end

    clock_gate u_write_gate (
        .clk(clk),
        .enable(accept),
        .test_enable(clock_gate_bypass),
        .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_tap <= port_data;
    end

    // Place lanes 0 and 1 east and lanes 2 and 3 west
    assign write_data = {16'h0000, write_tap, write_tap};
    assign east_mask = {16'h0000, {24{write_field[1]}}, {24{write_field[0]}}};
    assign west_mask = {16'h0000, {24{write_field[3]}}, {24{write_field[2]}}};

    // Route reads to the active bank and writes to the shadow bank
    // Because the loader only writes the shadow bank, reads and writes never
    // meet on one macro.
    for (genvar bank = 0; bank < 2; bank++) begin : bank_port
        logic reading;

        assign reading = active_bank == 1'(bank);
        assign bank_enable[bank] = reading ? read_enable : write_enable;
        assign bank_write[bank] = !reading && write_enable;
        assign bank_address[bank] = {1'b0, reading ? read_address : write_address};
    end

    // Idle the west macros below three lanes
    assign west_enable[0] = bank_enable[0] && LANES > 2;
    assign west_enable[1] = bank_enable[1] && LANES > 2;

    sram_64x64 tap0_west (
        .clk(clk),
        .enable(west_enable[0]),
        .write(bank_write[0]),
        .address(bank_address[0]),
        .write_data(write_data),
        .write_mask(west_mask),
        .read_data(bank_read[0][1]),
        .test_enable(clock_gate_bypass)
    );

    sram_64x64 tap0_east (
        .clk(clk),
        .enable(bank_enable[0]),
        .write(bank_write[0]),
        .address(bank_address[0]),
        .write_data(write_data),
        .write_mask(east_mask),
        .read_data(bank_read[0][0]),
        .test_enable(clock_gate_bypass)
    );

    sram_64x64 tap1_west (
        .clk(clk),
        .enable(west_enable[1]),
        .write(bank_write[1]),
        .address(bank_address[1]),
        .write_data(write_data),
        .write_mask(west_mask),
        .read_data(bank_read[1][1]),
        .test_enable(clock_gate_bypass)
    );

    sram_64x64 tap1_east (
        .clk(clk),
        .enable(bank_enable[1]),
        .write(bank_write[1]),
        .address(bank_address[1]),
        .write_data(write_data),
        .write_mask(east_mask),
        .read_data(bank_read[1][0]),
        .test_enable(clock_gate_bypass)
    );

    // Select the lane fields of the active bank
    // Taps read as zero until the first swap after reset.
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_field
        assign taps[lane*24 +: 24] = taps_valid ? bank_read[active_bank][lane / 2][(lane % 2)*24 +: 24] : 24'h000000;
    end

endmodule
