// Symbol capture and readout

module capture (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        clock_gate_bypass,
    input  logic        cancelled_valid,
    input  logic [23:0] cancelled,
    input  logic        strobe,
    input  logic        reference_flag,
    input  logic [3:0]  strobe_count,
    output logic        symbol_tvalid,
    input  logic        symbol_tready,
    output logic [23:0] symbol_tdata,
    output logic        symbol_tlast,
    output logic        tag_push,
    output logic [5:0]  tag,
    output logic        tag_reached,
    output logic        readout_overrun_event
);

    localparam logic [11:0] SYMBOL_LAST = 12'd2551;
    localparam logic [11:0] BEATS = 12'd2048;
    localparam logic [2:0]  READ_CREDITS = 3'd4;

    // Input and filter history
    // Samples arrive at most once every 28 cycles, so the sample flags and every filter stage
    // hold still until the kept sample has been stored four cycles later.
    logic              history_clk;
    logic [6:0][23:0]  history;
    logic              sample_strobe;
    logic              sample_reference;
    logic [3:0]        sample_symbol;

    clock_gate u_history_gate (
        .clk(clk),
        .enable(cancelled_valid),
        .test_enable(clock_gate_bypass),
        .gated_clk(history_clk)
    );

    always_ff @(posedge history_clk or negedge reset_n) begin
        if (!reset_n) begin
            history <= '0;
            sample_strobe <= 1'b0;
            sample_reference <= 1'b0;
            sample_symbol <= 4'd0;
        end else begin
            history <= {history[5:0], cancelled};
            sample_strobe <= strobe;
            sample_reference <= reference_flag;
            sample_symbol <= strobe_count;
        end
    end

    // Stage valids
    logic [4:1] stage_valid;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            stage_valid <= '0;
        else
            stage_valid <= {stage_valid[3:1], cancelled_valid};
    end

    // Decimation phase
    logic keep_previous;
    logic sample_kept;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            keep_previous <= 1'b1;
            sample_kept <= 1'b0;
        end else if (stage_valid[1]) begin
            keep_previous <= sample_strobe | ~keep_previous;
            sample_kept <= sample_strobe | ~keep_previous;
        end
    end

    // Half-band filter, one lane per component
    logic                   filter_clk;
    logic [11:0]            decimated [2];

    clock_gate u_filter_gate (
        .clk(clk),
        .enable(|stage_valid[3:1]),
        .test_enable(clock_gate_bypass),
        .gated_clk(filter_clk)
    );

    for (genvar component = 0; component < 2; component++) begin : g_filter
        logic signed [11:0] newest;
        logic signed [11:0] second;
        logic signed [11:0] center;
        logic signed [11:0] fourth;
        logic signed [11:0] oldest;
        logic signed [12:0] outer_sum;
        logic signed [12:0] inner_sum;
        logic signed [11:0] center_tap;
        logic signed [17:0] filtered;
        logic signed [17:0] rounded;

        assign newest = history[0][12*component +: 12];
        assign second = history[2][12*component +: 12];
        assign center = history[3][12*component +: 12];
        assign fourth = history[4][12*component +: 12];
        assign oldest = history[6][12*component +: 12];

        // Round half up and saturate to 12 bits
        assign rounded = (filtered + 18'sd16) >>> 5;

        always_ff @(posedge filter_clk or negedge reset_n) begin
            if (!reset_n) begin
                outer_sum <= '0;
                inner_sum <= '0;
                center_tap <= '0;
                filtered <= '0;
                decimated[component] <= '0;
            end else begin
                outer_sum <= 13'(newest) + 13'(oldest);
                inner_sum <= 13'(second) + 13'(fourth);
                center_tap <= center;
                filtered <= (18'(inner_sum) <<< 3) + 18'(inner_sum) + (18'(center_tap) <<< 4) - 18'(outer_sum);
                if (rounded > 18'sd2047)
                    decimated[component] <= 12'h7ff;
                else if (rounded < -18'sd2048)
                    decimated[component] <= 12'h800;
                else
                    decimated[component] <= rounded[11:0];
            end
        end
    end

    // Kept sample
    logic kept_now;
    logic write_now;
    logic kept_clk;

    assign kept_now = stage_valid[4] & sample_kept;

    clock_gate u_kept_gate (
        .clk(clk),
        .enable(kept_now),
        .test_enable(clock_gate_bypass),
        .gated_clk(kept_clk)
    );

    // Ring position, packing and symbol tracking
    logic [3:0][23:0] packed_samples;
    logic [8:0]       write_word;
    logic [2:0]       write_slot;
    logic             open_valid;
    logic [11:0]      open_index;
    logic [11:0]      open_start;
    logic             open_reference;
    logic [3:0]       open_symbol;
    logic             waiting_valid;
    logic [11:0]      waiting_start;
    logic             waiting_reference;
    logic [3:0]       waiting_symbol;
    logic             symbol_complete;
    logic             symbol_ready;

    assign write_now = kept_now & (write_slot == 3'd4);

    // Complete the symbol at its 2552nd kept sample
    // A strobe on that sample opens the next symbol and abandons this one, as an earlier strobe would.
    assign symbol_complete = open_valid & (open_index == SYMBOL_LAST - 12'd1) & ~sample_strobe;
    assign symbol_ready = write_now & (waiting_valid | symbol_complete);

    always_ff @(posedge kept_clk or negedge reset_n) begin
        if (!reset_n) begin
            packed_samples <= '0;
            write_slot <= 3'd0;
            waiting_valid <= 1'b0;
        end else begin
            packed_samples <= {packed_samples[2:0], decimated[1], decimated[0]};
            write_slot <= (write_slot == 3'd4) ? 3'd0 : write_slot + 3'd1;
            if (symbol_complete & ~write_now)
                waiting_valid <= 1'b1;
            else if (write_now)
                waiting_valid <= 1'b0;
        end
    end

    // Step the ring word after its slot 4
    logic write_word_clk;

    clock_gate u_write_word_gate (
        .clk(clk),
        .enable(write_now),
        .test_enable(clock_gate_bypass),
        .gated_clk(write_word_clk)
    );

    always_ff @(posedge write_word_clk or negedge reset_n) begin
        if (!reset_n)
            write_word <= 9'd0;
        else
            write_word <= write_word + 9'd1;
    end

    // Open a symbol at a strobe
    logic open_clk;

    clock_gate u_open_gate (
        .clk(clk),
        .enable(kept_now & sample_strobe),
        .test_enable(clock_gate_bypass),
        .gated_clk(open_clk)
    );

    always_ff @(posedge open_clk or negedge reset_n) begin
        if (!reset_n) begin
            open_start <= 12'd0;
            open_reference <= 1'b0;
            open_symbol <= 4'd0;
        end else begin
            open_start <= {write_word, write_slot};
            open_reference <= sample_reference;
            open_symbol <= sample_symbol;
        end
    end

    // Count the samples of the open symbol
    logic index_clk;

    clock_gate u_index_gate (
        .clk(clk),
        .enable(kept_now & (sample_strobe | open_valid)),
        .test_enable(clock_gate_bypass),
        .gated_clk(index_clk)
    );

    always_ff @(posedge index_clk or negedge reset_n) begin
        if (!reset_n) begin
            open_valid <= 1'b0;
            open_index <= 12'd0;
        end else if (sample_strobe) begin
            open_valid <= 1'b1;
            open_index <= 12'd0;
        end else begin
            open_valid <= ~symbol_complete;
            open_index <= open_index + 12'd1;
        end
    end

    // Hold a complete symbol until its last word is written
    logic waiting_clk;

    clock_gate u_waiting_gate (
        .clk(clk),
        .enable(kept_now & symbol_complete & ~write_now),
        .test_enable(clock_gate_bypass),
        .gated_clk(waiting_clk)
    );

    always_ff @(posedge waiting_clk or negedge reset_n) begin
        if (!reset_n) begin
            waiting_start <= 12'd0;
            waiting_reference <= 1'b0;
            waiting_symbol <= 4'd0;
        end else begin
            waiting_start <= open_start;
            waiting_reference <= open_reference;
            waiting_symbol <= open_symbol;
        end
    end

    // Pending slot
    logic        pending_valid;
    logic [11:0] pending_start;
    logic        pending_reference;
    logic [3:0]  pending_symbol;
    logic        pending_clk;
    logic        readout_active;
    logic        readout_start;

    assign readout_start = ~readout_active & pending_valid;

    clock_gate u_pending_gate (
        .clk(clk),
        .enable(symbol_ready),
        .test_enable(clock_gate_bypass),
        .gated_clk(pending_clk)
    );

    always_ff @(posedge pending_clk or negedge reset_n) begin
        if (!reset_n) begin
            pending_start <= 12'd0;
            pending_reference <= 1'b0;
            pending_symbol <= 4'd0;
        end else if (waiting_valid) begin
            pending_start <= waiting_start;
            pending_reference <= waiting_reference;
            pending_symbol <= waiting_symbol;
        end else begin
            pending_start <= open_start;
            pending_reference <= open_reference;
            pending_symbol <= open_symbol;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            pending_valid <= 1'b0;
        else if (symbol_ready)
            pending_valid <= 1'b1;
        else if (readout_start)
            pending_valid <= 1'b0;
    end

    // Readout state
    logic        output_load;
    logic        output_fill;
    logic        read_issue;
    logic        overrun_now;
    logic        overrun;
    logic        readout_reference;
    logic [3:0]  readout_symbol;
    logic [8:0]  issue_word;
    logic [2:0]  issue_slot;
    logic [11:0] issue_count;
    logic [8:0]  present_word;
    logic [2:0]  present_slot;
    logic [11:0] present_count;
    logic [2:0]  outstanding;
    logic [8:0]  first_word;
    logic [2:0]  first_slot;
    logic        last_transfer;

    // Locate the first beat at start + 504, which is 100 words and 4 slots on
    assign first_word = pending_start[11:3] + ((pending_start[2:0] == 3'd0) ? 9'd100 : 9'd101);
    assign first_slot = (pending_start[2:0] == 3'd0) ? 3'd4 : pending_start[2:0] - 3'd1;

    assign read_issue = readout_active & (issue_count != BEATS) & (outstanding != READ_CREDITS) & ~write_now;
    assign overrun_now = readout_active & (present_count != BEATS) & write_now & (write_word == present_word);
    assign last_transfer = symbol_tvalid & symbol_tready & symbol_tlast;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            readout_active <= 1'b0;
            overrun <= 1'b0;
            readout_overrun_event <= 1'b0;
        end else begin
            readout_overrun_event <= overrun_now & ~overrun;
            if (readout_start) begin
                readout_active <= 1'b1;
                overrun <= 1'b0;
            end else begin
                if (last_transfer)
                    readout_active <= 1'b0;
                if (overrun_now)
                    overrun <= 1'b1;
            end
        end
    end

    // Take the tag fields at the readout start
    logic readout_clk;

    clock_gate u_readout_gate (
        .clk(clk),
        .enable(readout_start),
        .test_enable(clock_gate_bypass),
        .gated_clk(readout_clk)
    );

    always_ff @(posedge readout_clk or negedge reset_n) begin
        if (!reset_n) begin
            readout_reference <= 1'b0;
            readout_symbol <= 4'd0;
        end else begin
            readout_reference <= pending_reference;
            readout_symbol <= pending_symbol;
        end
    end

    // Read pointer
    logic issue_clk;
    logic issue_word_clk;

    clock_gate u_issue_gate (
        .clk(clk),
        .enable(readout_start | read_issue),
        .test_enable(clock_gate_bypass),
        .gated_clk(issue_clk)
    );

    always_ff @(posedge issue_clk or negedge reset_n) begin
        if (!reset_n) begin
            issue_slot <= 3'd0;
            issue_count <= 12'd0;
        end else if (readout_start) begin
            issue_slot <= first_slot;
            issue_count <= 12'd0;
        end else begin
            issue_count <= issue_count + 12'd1;
            issue_slot <= (issue_slot == 3'd4) ? 3'd0 : issue_slot + 3'd1;
        end
    end

    clock_gate u_issue_word_gate (
        .clk(clk),
        .enable(readout_start | (read_issue & (issue_slot == 3'd4))),
        .test_enable(clock_gate_bypass),
        .gated_clk(issue_word_clk)
    );

    always_ff @(posedge issue_word_clk or negedge reset_n) begin
        if (!reset_n)
            issue_word <= 9'd0;
        else if (readout_start)
            issue_word <= first_word;
        else
            issue_word <= issue_word + 9'd1;
    end

    // Presentation pointer
    logic present_clk;
    logic present_word_clk;

    clock_gate u_present_gate (
        .clk(clk),
        .enable(readout_start | output_fill),
        .test_enable(clock_gate_bypass),
        .gated_clk(present_clk)
    );

    always_ff @(posedge present_clk or negedge reset_n) begin
        if (!reset_n) begin
            present_slot <= 3'd0;
            present_count <= 12'd0;
        end else if (readout_start) begin
            present_slot <= first_slot;
            present_count <= 12'd0;
        end else begin
            present_count <= present_count + 12'd1;
            present_slot <= (present_slot == 3'd4) ? 3'd0 : present_slot + 3'd1;
        end
    end

    clock_gate u_present_word_gate (
        .clk(clk),
        .enable(readout_start | (output_fill & (present_slot == 3'd4))),
        .test_enable(clock_gate_bypass),
        .gated_clk(present_word_clk)
    );

    always_ff @(posedge present_word_clk or negedge reset_n) begin
        if (!reset_n)
            present_word <= 9'd0;
        else if (readout_start)
            present_word <= first_word;
        else
            present_word <= present_word + 9'd1;
    end

    // Reads in flight and queued
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            outstanding <= 3'd0;
        else if (read_issue & ~output_fill)
            outstanding <= outstanding + 3'd1;
        else if (~read_issue & output_fill)
            outstanding <= outstanding - 3'd1;
    end

    // Ring memories
    logic [63:0] symbol_i_data;
    logic [63:0] symbol_q_data;
    // Bits above the five slots are never written
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] symbol_i_read;
    logic [63:0] symbol_q_read;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        memory_enable;
    logic [8:0]  memory_address;

    assign symbol_i_data = {4'd0, decimated[0], packed_samples[0][11:0], packed_samples[1][11:0],
                            packed_samples[2][11:0], packed_samples[3][11:0]};
    assign symbol_q_data = {4'd0, decimated[1], packed_samples[0][23:12], packed_samples[1][23:12],
                            packed_samples[2][23:12], packed_samples[3][23:12]};

    // Skip the memory read after an overrun because those beats are sent as zero
    assign memory_enable = write_now | (read_issue & ~overrun);
    assign memory_address = write_now ? write_word : issue_word;

    sram_512x64 symbol_i (
        .clk(clk),
        .enable(memory_enable),
        .write(write_now),
        .address(memory_address),
        .write_data(symbol_i_data),
        .write_mask({64{1'b1}}),
        .read_data(symbol_i_read),
        .test_enable(clock_gate_bypass)
    );

    sram_512x64 symbol_q (
        .clk(clk),
        .enable(memory_enable),
        .write(write_now),
        .address(memory_address),
        .write_data(symbol_q_data),
        .write_mask({64{1'b1}}),
        .read_data(symbol_q_read),
        .test_enable(clock_gate_bypass)
    );

    // Track slots of reads in flight
    logic [2:1]      read_valid;
    logic [2:1][2:0] read_slot;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_valid <= '0;
            read_slot <= '0;
        end else begin
            read_valid <= {read_valid[1], read_issue};
            read_slot <= {read_slot[1], issue_slot};
        end
    end

    // Beat queue
    logic [23:0]      queue_data [4];
    logic [1:0]       queue_write;
    logic [1:0]       queue_read;
    logic [2:0]       queue_count;
    logic [23:0]      read_beat;

    always_comb begin
        case (read_slot[2])
            3'd0: read_beat = {symbol_q_read[11:0], symbol_i_read[11:0]};
            3'd1: read_beat = {symbol_q_read[23:12], symbol_i_read[23:12]};
            3'd2: read_beat = {symbol_q_read[35:24], symbol_i_read[35:24]};
            3'd3: read_beat = {symbol_q_read[47:36], symbol_i_read[47:36]};
            default: read_beat = {symbol_q_read[59:48], symbol_i_read[59:48]};
        endcase
    end

    for (genvar entry = 0; entry < 4; entry++) begin : g_queue
        logic entry_clk;

        clock_gate u_entry_gate (
            .clk(clk),
            .enable(read_valid[2] & (queue_write == 2'(entry))),
            .test_enable(clock_gate_bypass),
            .gated_clk(entry_clk)
        );

        logic [23:0] stored_beat;

        always_ff @(posedge entry_clk or negedge reset_n) begin
            if (!reset_n)
                stored_beat <= 24'd0;
            else
                stored_beat <= read_beat;
        end

        assign queue_data[entry] = stored_beat;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (read_valid[2])
                queue_write <= queue_write + 2'd1;
            if (output_fill)
                queue_read <= queue_read + 2'd1;
            if (read_valid[2] & ~output_fill)
                queue_count <= queue_count + 3'd1;
            else if (~read_valid[2] & output_fill)
                queue_count <= queue_count - 3'd1;
        end
    end

    // Output register
    logic output_clk;

    assign output_load = ~symbol_tvalid | symbol_tready;
    assign output_fill = output_load & (queue_count != 3'd0);

    clock_gate u_output_gate (
        .clk(clk),
        .enable(output_fill),
        .test_enable(clock_gate_bypass),
        .gated_clk(output_clk)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            symbol_tvalid <= 1'b0;
        else if (output_load)
            symbol_tvalid <= queue_count != 3'd0;
    end

    // Send zero for every beat not yet presented once the writer has overtaken the readout
    always_ff @(posedge output_clk or negedge reset_n) begin
        if (!reset_n) begin
            symbol_tdata <= 24'd0;
            symbol_tlast <= 1'b0;
        end else begin
            symbol_tdata <= (overrun | overrun_now) ? 24'd0 : queue_data[queue_read];
            symbol_tlast <= present_count == BEATS - 12'd1;
        end
    end

    // Mark a complete symbol once its due strobe is counted
    // Symbol m is due at strobe m + 2, and the count is m or m + 1 when the symbol completes.
    // Each register that holds the symbol number from then on sets its mark whenever the count
    // equals the due strobe, and hands the mark on with the number, so the tag tells the carrier
    // processor that the due strobe has been counted, however many strobes ago.
    logic open_counted;
    logic waiting_counted;
    logic pending_counted;
    logic readout_counted;
    logic waiting_reached;
    logic pending_reached;
    logic readout_reached;

    assign open_counted = strobe_count == open_symbol + 4'd2;
    assign waiting_counted = strobe_count == waiting_symbol + 4'd2;
    assign pending_counted = strobe_count == pending_symbol + 4'd2;
    assign readout_counted = strobe_count == readout_symbol + 4'd2;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            waiting_reached <= 1'b0;
            pending_reached <= 1'b0;
            readout_reached <= 1'b0;
        end else begin
            if (kept_now & symbol_complete & ~write_now)
                waiting_reached <= open_counted;
            else
                waiting_reached <= waiting_reached | waiting_counted;
            if (symbol_ready)
                pending_reached <= waiting_valid ? (waiting_reached | waiting_counted) : open_counted;
            else
                pending_reached <= pending_reached | pending_counted;
            if (readout_start)
                readout_reached <= pending_reached | pending_counted;
            else
                readout_reached <= readout_reached | readout_counted;
        end
    end

    // Tag push
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tag_push <= 1'b0;
            tag <= 6'd0;
            tag_reached <= 1'b0;
        end else begin
            tag_push <= last_transfer;
            tag <= {~overrun, readout_reference, readout_symbol};
            tag_reached <= readout_reached | readout_counted;
        end
    end

endmodule
