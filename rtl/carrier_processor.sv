// Carrier processor

module carrier_processor (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        clock_gate_bypass,
    input  logic        carrier_tvalid,
    output logic        carrier_tready,
    input  logic [19:0] carrier_tdata,
    input  logic [10:0] carrier_tuser,
    input  logic        carrier_tlast,
    output logic        estimate_tvalid,
    input  logic        estimate_tready,
    output logic [19:0] estimate_tdata,
    output logic        estimate_tlast,
    input  logic        tag_push,
    input  logic [5:0]  tag,
    input  logic        tag_reached,
    input  logic [3:0]  strobe_count,
    input  logic [3:0]  control_step,
    input  logic        control_freeze,
    output logic        due_push,
    output logic [3:0]  due_strobe,
    output logic        due_reached,
    output logic        carrier_order_event
);

    // A carrier holds its slot from its tready cycle until the cycle after its beat is
    // transferred, which is 9 cycles at full rate, so 10 slots keep carrier_tready high.
    localparam logic [3:0] SLOTS = 4'd10;
    localparam int         QUEUE_DEPTH = 9;
    localparam logic [2:0] SETTLE = 3'd7;

    typedef struct packed {
        logic [8:0] word;
        logic [1:0] slot;
        logic       last;
        logic       first;
        logic       stream;
        logic       reference_symbol;
        logic       write;
        logic       write_estimate;
        logic       zero;
        logic [3:0] due;
        logic       reached;
    } carrier_control;

    // Set a carrier's reached mark once its due strobe is counted
    function automatic carrier_control count_due(input carrier_control control, input logic [3:0] count);
        count_due = control;
        count_due.reached = control.reached | (count == control.due);
    endfunction

    function automatic logic signed [9:0] saturate(input logic signed [11:0] value);
        if (value > 12'sd511)
            saturate = 10'sd511;
        else if (value < -12'sd511)
            saturate = -10'sd511;
        else
            saturate = value[9:0];
    endfunction

    // Times 181/256 with rounding half up
    function automatic logic signed [9:0] scale_diagonal(input logic signed [18:0] product);
        logic signed [11:0] rounded;
        rounded = 12'((product + 19'sd128) >>> 8);
        scale_diagonal = saturate(rounded);
    endfunction

    function automatic logic signed [9:0] round_shift(input logic signed [10:0] value, input logic [2:0] step);
        round_shift = 10'(value >>> step);
    endfunction

    // Port register
    logic        input_valid;
    logic        input_ready;
    logic [19:0] input_data;
    logic [10:0] input_bin;
    logic        input_last;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
            input_ready <= 1'b0;
            input_data <= 20'd0;
            input_bin <= 11'd0;
            input_last <= 1'b0;
        end else begin
            input_valid <= carrier_tvalid;
            input_ready <= carrier_tready;
            input_data <= carrier_tdata;
            input_bin <= carrier_tuser;
            input_last <= carrier_tlast;
        end
    end

    // Classify the bin
    logic        accepted;
    logic        bin_active;
    logic        carrier_active;
    logic        at_final;
    logic        symbol_end;
    logic        read_now;
    logic [10:0] position;
    logic [10:0] previous_bin;
    logic [8:0]  word;
    logic [1:0]  slot;

    assign accepted = input_valid & input_ready;
    assign bin_active = ((input_bin != 11'd0) & (input_bin <= 11'd768)) | (input_bin >= 11'd1280);
    assign carrier_active = accepted & bin_active;
    assign at_final = position == 11'd1535;
    assign symbol_end = input_last | at_final;
    assign read_now = carrier_active & (slot == 2'd0);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            carrier_order_event <= 1'b0;
        else
            carrier_order_event <= carrier_active & ((input_bin != previous_bin + 11'd1) | (input_last != at_final));
    end

    // Position counter
    // Hold the expected bin less one, so that the whole gated group resets to zero. A simulation
    // that starts in reset never clocks this group, and zero is also its initial value there.
    logic count_clk;

    clock_gate u_count_gate (
        .clk(clk),
        .enable(carrier_active),
        .test_enable(clock_gate_bypass),
        .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge reset_n) begin
        if (!reset_n) begin
            position <= 11'd0;
            previous_bin <= 11'd0;
            slot <= 2'd0;
        end else if (symbol_end) begin
            position <= 11'd0;
            previous_bin <= 11'd0;
            slot <= 2'd0;
        end else begin
            position <= position + 11'd1;
            previous_bin <= (position == 11'd767) ? 11'd1279 : previous_bin + 11'd1;
            slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
        end
    end

    // Step the word address after each third carrier
    logic word_address_clk;

    clock_gate u_word_address_gate (
        .clk(clk),
        .enable(carrier_active & (symbol_end | (slot == 2'd2))),
        .test_enable(clock_gate_bypass),
        .gated_clk(word_address_clk)
    );

    always_ff @(posedge word_address_clk or negedge reset_n) begin
        if (!reset_n)
            word <= 9'd0;
        else if (symbol_end)
            word <= 9'd0;
        else
            word <= word + 9'd1;
    end

    // Stage 2 registers
    logic               stage2_clk;
    logic               stage2_valid;
    logic signed [9:0]  stage2_real;
    logic signed [9:0]  stage2_imag;
    logic signed [10:0] stage2_index;
    logic signed [10:0] stage2_sum;
    logic signed [10:0] stage2_difference;
    logic [1:0]         stage2_slot;
    logic [8:0]         stage2_word;
    logic               stage2_first;
    logic               stage2_last;
    logic               stage2_final;

    clock_gate u_stage2_gate (
        .clk(clk),
        .enable(carrier_active),
        .test_enable(clock_gate_bypass),
        .gated_clk(stage2_clk)
    );

    always_ff @(posedge stage2_clk or negedge reset_n) begin
        if (!reset_n) begin
            stage2_real <= '0;
            stage2_imag <= '0;
            stage2_index <= '0;
            stage2_sum <= '0;
            stage2_difference <= '0;
            stage2_slot <= 2'd0;
            stage2_word <= 9'd0;
            stage2_first <= 1'b0;
            stage2_last <= 1'b0;
            stage2_final <= 1'b0;
        end else begin
            stage2_real <= input_data[9:0];
            stage2_imag <= input_data[19:10];
            stage2_index <= (position < 11'd768) ? $signed(position + 11'd1) : $signed(position - 11'd1536);
            stage2_sum <= 11'($signed(input_data[9:0])) + 11'($signed(input_data[19:10]));
            stage2_difference <= 11'($signed(input_data[19:10])) - 11'($signed(input_data[9:0]));
            stage2_slot <= slot;
            stage2_word <= word;
            stage2_first <= position == 11'd0;
            stage2_last <= symbol_end;
            stage2_final <= at_final;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= carrier_active;
    end

    // Tag queue
    logic [5:0] tag_first;
    logic [5:0] tag_second;
    logic [1:0] tag_count;
    logic [1:0] tag_remaining;
    logic       tag_waiting;
    logic       tag_pop;
    logic       tag_store;
    logic       tag_first_load;
    logic       tag_second_load;
    logic       tag_first_clk;
    logic       tag_second_clk;
    logic [5:0] tag_head;
    logic       first_valid;

    assign first_valid = stage2_valid & stage2_first;
    assign tag_waiting = tag_count != 2'd0;
    assign tag_head = tag_waiting ? tag_first : 6'd0;
    assign tag_pop = first_valid & tag_waiting;
    assign tag_remaining = tag_count - {1'b0, tag_pop};
    assign tag_store = tag_push & (tag_remaining != 2'd2);

    // Pop before push, so a push that meets the pop of a full queue is kept
    assign tag_first_load = tag_pop | (tag_store & ~tag_remaining[0]);
    assign tag_second_load = tag_store & tag_remaining[0];

    clock_gate u_tag_first_gate (
        .clk(clk),
        .enable(tag_first_load),
        .test_enable(clock_gate_bypass),
        .gated_clk(tag_first_clk)
    );

    clock_gate u_tag_second_gate (
        .clk(clk),
        .enable(tag_second_load),
        .test_enable(clock_gate_bypass),
        .gated_clk(tag_second_clk)
    );

    always_ff @(posedge tag_first_clk or negedge reset_n) begin
        if (!reset_n)
            tag_first <= 6'd0;
        else
            tag_first <= (tag_store & ~tag_remaining[0]) ? tag : tag_second;
    end

    always_ff @(posedge tag_second_clk or negedge reset_n) begin
        if (!reset_n)
            tag_second <= 6'd0;
        else
            tag_second <= tag;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            tag_count <= 2'd0;
        else
            tag_count <= tag_remaining + {1'b0, tag_store};
    end

    // Carry the reached marks of the queued tags
    // Each tag's mark is set whenever the count equals its due strobe, the tag's strobe plus 2.
    logic tag_counted;
    logic first_counted;
    logic second_counted;
    logic tag_first_reached;
    logic tag_second_reached;

    assign tag_counted = strobe_count == tag[3:0] + 4'd2;
    assign first_counted = strobe_count == tag_first[3:0] + 4'd2;
    assign second_counted = strobe_count == tag_second[3:0] + 4'd2;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tag_first_reached <= 1'b0;
            tag_second_reached <= 1'b0;
        end else begin
            if (tag_first_load)
                tag_first_reached <= (tag_store & ~tag_remaining[0]) ? (tag_reached | tag_counted)
                                                                      : (tag_second_reached | second_counted);
            else
                tag_first_reached <= tag_first_reached | first_counted;
            if (tag_second_load)
                tag_second_reached <= tag_reached | tag_counted;
            else
                tag_second_reached <= tag_second_reached | second_counted;
        end
    end

    // Classify the symbol at its first carrier
    logic       referenced;
    logic       hold;
    logic       new_stream;
    logic       new_reference;
    logic       new_write;
    logic       new_zero;
    logic [2:0] new_step;
    logic [3:0] new_due;
    logic       new_reached;
    logic       symbol_clk;
    logic       symbol_stream;
    logic       symbol_reference;
    logic       symbol_write;
    logic       symbol_freeze;
    logic       symbol_zero;
    logic [2:0] symbol_step;
    logic [3:0] symbol_due;
    logic       symbol_reached;

    // Drop a group that finds the tag queue empty
    // Its strobe is unknown, so it must not push a due entry that a later set would be matched to.
    assign new_stream = referenced & tag_waiting;
    assign new_reference = tag_head[5] & tag_head[4];
    assign new_write = new_reference | (tag_head[5] & ~tag_head[4] & referenced & ~hold);
    assign new_zero = ~new_write | control_freeze;
    assign new_step = (control_step > 4'd4) ? 3'd4 : control_step[2:0];
    assign new_due = tag_head[3:0] + 4'd2;
    assign new_reached = tag_waiting & (tag_first_reached | first_counted);

    clock_gate u_symbol_gate (
        .clk(clk),
        .enable(first_valid),
        .test_enable(clock_gate_bypass),
        .gated_clk(symbol_clk)
    );

    always_ff @(posedge symbol_clk or negedge reset_n) begin
        if (!reset_n) begin
            symbol_stream <= 1'b0;
            symbol_reference <= 1'b0;
            symbol_write <= 1'b0;
            symbol_freeze <= 1'b0;
            symbol_zero <= 1'b0;
            symbol_step <= 3'd0;
            symbol_due <= 4'd0;
        end else begin
            symbol_stream <= new_stream;
            symbol_reference <= new_reference;
            symbol_write <= new_write;
            symbol_freeze <= control_freeze;
            symbol_zero <= new_zero;
            symbol_step <= new_step;
            symbol_due <= new_due;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            symbol_reached <= 1'b0;
        else if (first_valid)
            symbol_reached <= new_reached;
        else
            symbol_reached <= symbol_reached | (strobe_count == symbol_due);
    end

    // Settings of this carrier
    logic       carrier_stream;
    logic       carrier_reference;
    logic       carrier_write;
    logic       carrier_freeze;
    logic       carrier_zero;
    logic [2:0] carrier_step;
    logic [3:0] carrier_due;
    logic       carrier_reached;
    logic       carrier_keep;

    assign carrier_stream = stage2_first ? new_stream : symbol_stream;
    assign carrier_reference = stage2_first ? new_reference : symbol_reference;
    assign carrier_write = stage2_first ? new_write : symbol_write;
    assign carrier_freeze = stage2_first ? control_freeze : symbol_freeze;
    assign carrier_zero = stage2_first ? new_zero : symbol_zero;
    assign carrier_step = stage2_first ? new_step : symbol_step;
    assign carrier_due = stage2_first ? new_due : symbol_due;
    assign carrier_reached = stage2_first ? new_reached : (symbol_reached | (strobe_count == symbol_due));
    assign carrier_keep = stage2_valid & (carrier_stream | carrier_write);

    // Update referenced and hold
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            referenced <= 1'b0;
            hold <= 1'b0;
        end else begin
            if (stage2_valid & stage2_final & carrier_reference & ~carrier_freeze)
                referenced <= 1'b1;
            if (first_valid & ~tag_head[5])
                hold <= 1'b1;
            else if (first_valid & new_reference)
                hold <= 1'b0;
        end
    end

    // Phase reference and diagonal products
    logic [1:0]         reference_phase;
    logic signed [18:0] sum_wide;
    logic signed [18:0] difference_wide;

    phase_reference u_phase_reference (
        .carrier_index(stage2_index),
        .phase(reference_phase)
    );

    assign sum_wide = 19'(stage2_sum);
    assign difference_wide = 19'(stage2_difference);

    // Stage 3 registers
    carrier_control     control2;
    logic               stage3_clk;
    logic               stage3_valid;
    carrier_control     stage3_control;
    logic signed [9:0]  stage3_real;
    logic signed [9:0]  stage3_imag;
    logic [1:0]         stage3_phase;
    logic [2:0]         stage3_step;
    logic signed [18:0] stage3_sum_scaled;
    logic signed [18:0] stage3_difference_scaled;

    always_comb begin
        control2.word = stage2_word;
        control2.slot = stage2_slot;
        control2.last = stage2_last;
        control2.first = stage2_first;
        control2.stream = carrier_stream;
        control2.reference_symbol = carrier_reference;
        control2.write = carrier_write;
        control2.write_estimate = carrier_write & ~carrier_freeze;
        control2.zero = carrier_zero;
        control2.due = carrier_due;
        control2.reached = carrier_reached;
    end

    clock_gate u_stage3_gate (
        .clk(clk),
        .enable(carrier_keep),
        .test_enable(clock_gate_bypass),
        .gated_clk(stage3_clk)
    );

    always_ff @(posedge stage3_clk or negedge reset_n) begin
        if (!reset_n) begin
            stage3_control <= '0;
            stage3_real <= '0;
            stage3_imag <= '0;
            stage3_phase <= 2'd0;
            stage3_step <= 3'd0;
            stage3_sum_scaled <= '0;
            stage3_difference_scaled <= '0;
        end else begin
            stage3_control <= control2;
            stage3_real <= stage2_real;
            stage3_imag <= stage2_imag;
            stage3_phase <= reference_phase;
            stage3_step <= carrier_step;
            stage3_sum_scaled <= (sum_wide <<< 7) + (sum_wide <<< 5) + (sum_wide <<< 4) + (sum_wide <<< 2) + sum_wide;
            stage3_difference_scaled <= (difference_wide <<< 7) + (difference_wide <<< 5) + (difference_wide <<< 4)
                                        + (difference_wide <<< 2) + difference_wide;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            stage3_valid <= 1'b0;
        else
            stage3_valid <= carrier_keep;
    end

    // Select the fields of this position
    // Every carrier of a word uses the read data two cycles after its own read slot. The next read
    // comes at least one cycle after the word's last carrier, so the wrapper still holds the word.
    // Bits above the three fields are never written.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] previous_read;
    logic [63:0] estimate_read;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [20:0] previous_field;
    logic [19:0] estimate_field;

    always_comb begin
        case (stage3_control.slot)
            2'd0: begin
                previous_field = previous_read[20:0];
                estimate_field = estimate_read[19:0];
            end
            2'd1: begin
                previous_field = previous_read[41:21];
                estimate_field = estimate_read[39:20];
            end
            default: begin
                previous_field = previous_read[62:42];
                estimate_field = estimate_read[59:40];
            end
        endcase
    end

    // Previous carrier of this position
    logic signed [8:0] previous_real;
    logic signed [8:0] previous_imag;

    assign previous_real = previous_field[8:0];
    assign previous_imag = previous_field[17:9];

    // Stage 4 registers
    // The products of the differential detection are registered here and summed in
    // stage 5. In one stage, the two products, their sum and the sign took the whole period.
    logic               stage4_clk;
    logic               stage4_valid;
    carrier_control     stage4_control;
    logic [2:0]         stage4_step;
    logic signed [9:0]  stage4_real;
    logic signed [9:0]  stage4_imag;
    logic [1:0]         stage4_phase;
    logic signed [18:0] stage4_sum_scaled;
    logic signed [18:0] stage4_difference_scaled;
    logic signed [18:0] stage4_product_real_real;
    logic signed [18:0] stage4_product_imag_imag;
    logic signed [18:0] stage4_product_imag_real;
    logic signed [18:0] stage4_product_real_imag;
    logic [2:0]         stage4_previous_phase;
    logic [19:0]        stage4_estimate;

    clock_gate u_stage4_gate (
        .clk(clk),
        .enable(stage3_valid),
        .test_enable(clock_gate_bypass),
        .gated_clk(stage4_clk)
    );

    always_ff @(posedge stage4_clk or negedge reset_n) begin
        if (!reset_n) begin
            stage4_control <= '0;
            stage4_step <= 3'd0;
            stage4_real <= '0;
            stage4_imag <= '0;
            stage4_phase <= 2'd0;
            stage4_sum_scaled <= '0;
            stage4_difference_scaled <= '0;
            stage4_product_real_real <= '0;
            stage4_product_imag_imag <= '0;
            stage4_product_imag_real <= '0;
            stage4_product_real_imag <= '0;
            stage4_previous_phase <= 3'd0;
            stage4_estimate <= 20'd0;
        end else begin
            stage4_control <= count_due(stage3_control, strobe_count);
            stage4_step <= stage3_step;
            stage4_real <= stage3_real;
            stage4_imag <= stage3_imag;
            stage4_phase <= stage3_phase;
            stage4_sum_scaled <= stage3_sum_scaled;
            stage4_difference_scaled <= stage3_difference_scaled;
            stage4_product_real_real <= 19'(stage3_real) * 19'(previous_real);
            stage4_product_imag_imag <= 19'(stage3_imag) * 19'(previous_imag);
            stage4_product_imag_real <= 19'(stage3_imag) * 19'(previous_real);
            stage4_product_real_imag <= 19'(stage3_real) * 19'(previous_imag);
            stage4_previous_phase <= previous_field[20:18];
            stage4_estimate <= estimate_field;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            stage4_valid <= 1'b0;
        else
            stage4_valid <= stage3_valid;
    end

    // Stage 5 registers
    logic               stage5_clk;
    logic               stage5_valid;
    carrier_control     stage5_control;
    logic [2:0]         stage5_step;
    logic [17:0]        stage5_half;
    logic [1:0]         stage5_phase;
    logic [2:0]         stage5_previous_phase;
    logic [19:0]        stage5_estimate;
    logic               stage5_detect_real_negative;
    logic               stage5_detect_imag_negative;
    logic signed [9:0]  stage5_clamped_real;
    logic signed [9:0]  stage5_clamped_imag;
    logic signed [9:0]  stage5_negated_real;
    logic signed [9:0]  stage5_negated_imag;
    logic signed [9:0]  stage5_diagonal_sum;
    logic signed [9:0]  stage5_diagonal_sum_negated;
    logic signed [9:0]  stage5_diagonal_difference;
    logic signed [9:0]  stage5_diagonal_difference_negated;

    clock_gate u_stage5_gate (
        .clk(clk),
        .enable(stage4_valid),
        .test_enable(clock_gate_bypass),
        .gated_clk(stage5_clk)
    );

    always_ff @(posedge stage5_clk or negedge reset_n) begin
        if (!reset_n) begin
            stage5_control <= '0;
            stage5_step <= 3'd0;
            stage5_half <= 18'd0;
            stage5_phase <= 2'd0;
            stage5_previous_phase <= 3'd0;
            stage5_estimate <= 20'd0;
            stage5_detect_real_negative <= 1'b0;
            stage5_detect_imag_negative <= 1'b0;
            stage5_clamped_real <= '0;
            stage5_clamped_imag <= '0;
            stage5_negated_real <= '0;
            stage5_negated_imag <= '0;
            stage5_diagonal_sum <= '0;
            stage5_diagonal_sum_negated <= '0;
            stage5_diagonal_difference <= '0;
            stage5_diagonal_difference_negated <= '0;
        end else begin
            stage5_control <= count_due(stage4_control, strobe_count);
            stage5_step <= stage4_step;
            stage5_half <= {stage4_imag[9:1], stage4_real[9:1]};
            stage5_phase <= stage4_phase;
            stage5_previous_phase <= stage4_previous_phase;
            stage5_estimate <= stage4_estimate;
            stage5_detect_real_negative <= (20'(stage4_product_real_real) + 20'(stage4_product_imag_imag)) < 20'sd0;
            stage5_detect_imag_negative <= (20'(stage4_product_imag_real) - 20'(stage4_product_real_imag)) < 20'sd0;
            stage5_clamped_real <= saturate(12'(stage4_real));
            stage5_clamped_imag <= saturate(12'(stage4_imag));
            stage5_negated_real <= -saturate(12'(stage4_real));
            stage5_negated_imag <= -saturate(12'(stage4_imag));
            stage5_diagonal_sum <= scale_diagonal(stage4_sum_scaled);
            stage5_diagonal_sum_negated <= scale_diagonal(-stage4_sum_scaled);
            stage5_diagonal_difference <= scale_diagonal(stage4_difference_scaled);
            stage5_diagonal_difference_negated <= scale_diagonal(-stage4_difference_scaled);
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            stage5_valid <= 1'b0;
        else
            stage5_valid <= stage4_valid;
    end

    // Decide the differential step and rotate
    logic [2:0]        step_phase;
    logic [2:0]        rotation;
    logic signed [9:0] rotated_real;
    logic signed [9:0] rotated_imag;

    assign step_phase = {stage5_detect_imag_negative, stage5_detect_real_negative ^ stage5_detect_imag_negative, 1'b1};
    assign rotation = stage5_control.reference_symbol ? {stage5_phase, 1'b0} : stage5_previous_phase + step_phase;

    always_comb begin
        case (rotation)
            3'd0: begin
                rotated_real = stage5_clamped_real;
                rotated_imag = stage5_clamped_imag;
            end
            3'd1: begin
                rotated_real = stage5_diagonal_sum;
                rotated_imag = stage5_diagonal_difference;
            end
            3'd2: begin
                rotated_real = stage5_clamped_imag;
                rotated_imag = stage5_negated_real;
            end
            3'd3: begin
                rotated_real = stage5_diagonal_difference;
                rotated_imag = stage5_diagonal_sum_negated;
            end
            3'd4: begin
                rotated_real = stage5_negated_real;
                rotated_imag = stage5_negated_imag;
            end
            3'd5: begin
                rotated_real = stage5_diagonal_sum_negated;
                rotated_imag = stage5_diagonal_difference_negated;
            end
            3'd6: begin
                rotated_real = stage5_negated_imag;
                rotated_imag = stage5_clamped_real;
            end
            default: begin
                rotated_real = stage5_diagonal_difference_negated;
                rotated_imag = stage5_diagonal_sum;
            end
        endcase
    end

    // Stage 6 registers
    logic              stage6_clk;
    logic              stage6_valid;
    carrier_control    stage6_control;
    logic [2:0]        stage6_step;
    logic [17:0]       stage6_half;
    logic [2:0]        stage6_rotation;
    logic signed [9:0] stage6_real;
    logic signed [9:0] stage6_imag;
    logic signed [9:0] stage6_estimate_real;
    logic signed [9:0] stage6_estimate_imag;

    clock_gate u_stage6_gate (
        .clk(clk),
        .enable(stage5_valid),
        .test_enable(clock_gate_bypass),
        .gated_clk(stage6_clk)
    );

    always_ff @(posedge stage6_clk or negedge reset_n) begin
        if (!reset_n) begin
            stage6_control <= '0;
            stage6_step <= 3'd0;
            stage6_half <= 18'd0;
            stage6_rotation <= 3'd0;
            stage6_real <= '0;
            stage6_imag <= '0;
            stage6_estimate_real <= '0;
            stage6_estimate_imag <= '0;
        end else begin
            stage6_control <= count_due(stage5_control, strobe_count);
            stage6_step <= stage5_step;
            stage6_half <= stage5_half;
            stage6_rotation <= rotation;
            stage6_real <= rotated_real;
            stage6_imag <= rotated_imag;
            stage6_estimate_real <= stage5_estimate[9:0];
            stage6_estimate_imag <= stage5_estimate[19:10];
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            stage6_valid <= 1'b0;
        else
            stage6_valid <= stage5_valid;
    end

    // Round the correction of each quadrant candidate
    // A rounded shift of a value within +/-511 stays within that range, so it needs no clamp.
    logic signed [10:0] rounding;

    assign rounding = (stage6_step == 3'd0) ? 11'sd0 : 11'sd1 <<< (stage6_step - 3'd1);

    // Stage 7 registers
    logic               stage7_clk;
    logic               stage7_valid;
    carrier_control     stage7_control;
    logic [17:0]        stage7_half;
    logic [2:0]         stage7_rotation;
    logic signed [9:0]  stage7_real;
    logic signed [9:0]  stage7_imag;
    logic signed [9:0]  stage7_negated_real;
    logic signed [9:0]  stage7_negated_imag;
    logic signed [9:0]  stage7_correction_real;
    logic signed [9:0]  stage7_correction_imag;
    logic signed [9:0]  stage7_correction_negated_real;
    logic signed [9:0]  stage7_correction_negated_imag;
    logic signed [20:0] stage7_align_real;
    logic signed [20:0] stage7_align_imag;

    clock_gate u_stage7_gate (
        .clk(clk),
        .enable(stage6_valid),
        .test_enable(clock_gate_bypass),
        .gated_clk(stage7_clk)
    );

    always_ff @(posedge stage7_clk or negedge reset_n) begin
        if (!reset_n) begin
            stage7_control <= '0;
            stage7_half <= 18'd0;
            stage7_rotation <= 3'd0;
            stage7_real <= '0;
            stage7_imag <= '0;
            stage7_negated_real <= '0;
            stage7_negated_imag <= '0;
            stage7_correction_real <= '0;
            stage7_correction_imag <= '0;
            stage7_correction_negated_real <= '0;
            stage7_correction_negated_imag <= '0;
            stage7_align_real <= '0;
            stage7_align_imag <= '0;
        end else begin
            stage7_control <= count_due(stage6_control, strobe_count);
            stage7_half <= stage6_half;
            stage7_rotation <= stage6_rotation;
            stage7_real <= stage6_real;
            stage7_imag <= stage6_imag;
            stage7_negated_real <= -stage6_real;
            stage7_negated_imag <= -stage6_imag;
            stage7_correction_real <= round_shift(11'(stage6_real) + rounding, stage6_step);
            stage7_correction_imag <= round_shift(11'(stage6_imag) + rounding, stage6_step);
            stage7_correction_negated_real <= round_shift(rounding - 11'(stage6_real), stage6_step);
            stage7_correction_negated_imag <= round_shift(rounding - 11'(stage6_imag), stage6_step);
            stage7_align_real <= 21'(stage6_real) * 21'(stage6_estimate_real)
                                 + 21'(stage6_imag) * 21'(stage6_estimate_imag);
            stage7_align_imag <= 21'(stage6_imag) * 21'(stage6_estimate_real)
                                 - 21'(stage6_real) * 21'(stage6_estimate_imag);
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            stage7_valid <= 1'b0;
        else
            stage7_valid <= stage6_valid;
    end

    // Align to the held estimate by a multiple of pi/2
    // |gr| >= |gi| is taken from the signs of gr + gi and gr - gi, whose product is gr^2 - gi^2.
    logic signed [21:0] align_plus;
    logic signed [21:0] align_minus;
    logic               real_dominant;
    logic [1:0]         quadrant;
    logic [2:0]         aligned_phase;
    logic signed [9:0]  aligned_real;
    logic signed [9:0]  aligned_imag;
    logic signed [9:0]  correction_real;
    logic signed [9:0]  correction_imag;

    assign align_plus = 22'(stage7_align_real) + 22'(stage7_align_imag);
    assign align_minus = 22'(stage7_align_real) - 22'(stage7_align_imag);
    assign real_dominant = (align_plus == 22'sd0) | (align_minus == 22'sd0) | (align_plus[21] == align_minus[21]);

    always_comb begin
        if (stage7_control.reference_symbol)
            quadrant = 2'd0;
        else if (real_dominant)
            quadrant = stage7_align_real[20] ? 2'd2 : 2'd0;
        else
            quadrant = stage7_align_imag[20] ? 2'd1 : 2'd3;
    end

    assign aligned_phase = stage7_rotation - {quadrant, 1'b0};

    always_comb begin
        case (quadrant)
            2'd0: begin
                aligned_real = stage7_real;
                aligned_imag = stage7_imag;
                correction_real = stage7_correction_real;
                correction_imag = stage7_correction_imag;
            end
            2'd1: begin
                aligned_real = stage7_negated_imag;
                aligned_imag = stage7_real;
                correction_real = stage7_correction_negated_imag;
                correction_imag = stage7_correction_real;
            end
            2'd2: begin
                aligned_real = stage7_negated_real;
                aligned_imag = stage7_negated_imag;
                correction_real = stage7_correction_negated_real;
                correction_imag = stage7_correction_negated_imag;
            end
            default: begin
                aligned_real = stage7_imag;
                aligned_imag = stage7_negated_real;
                correction_real = stage7_correction_imag;
                correction_imag = stage7_correction_negated_real;
            end
        endcase
    end

    // Word buffers for the memory writes
    // Two buffers let a finished word wait one cycle for a read while the next word fills.
    logic        field_write;
    logic        word_done;
    logic        fill_buffer;
    logic        issue_buffer;
    logic [1:0]  buffer_pending;
    logic [8:0]  buffer_word [2];
    logic [2:0]  buffer_previous_mask [2];
    logic [2:0]  buffer_estimate_mask [2];
    logic [20:0] buffer_previous [2][3];
    logic [19:0] buffer_estimate [2][3];
    logic        write_now;

    assign field_write = stage7_valid & stage7_control.write;
    assign word_done = field_write & ((stage7_control.slot == 2'd2) | stage7_control.last);
    assign write_now = buffer_pending[issue_buffer] & ~read_now;

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
        logic       fill;
        logic       word_clk;
        logic [8:0] stored_word;
        logic [2:0] previous_mask;
        logic [2:0] estimate_mask;

        assign fill = field_write & (fill_buffer == 1'(buffer));

        clock_gate u_word_gate (
            .clk(clk),
            .enable(fill),
            .test_enable(clock_gate_bypass),
            .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk or negedge reset_n) begin
            if (!reset_n)
                stored_word <= 9'd0;
            else
                stored_word <= stage7_control.word;
        end

        assign buffer_word[buffer] = stored_word;

        for (genvar field = 0; field < 3; field++) begin : g_field
            logic        field_clk;
            logic [20:0] stored_previous;
            logic [19:0] stored_estimate;

            clock_gate u_field_gate (
                .clk(clk),
                .enable(fill & (stage7_control.slot == 2'(field))),
                .test_enable(clock_gate_bypass),
                .gated_clk(field_clk)
            );

            always_ff @(posedge field_clk or negedge reset_n) begin
                if (!reset_n) begin
                    stored_previous <= 21'd0;
                    stored_estimate <= 20'd0;
                end else begin
                    stored_previous <= {aligned_phase, stage7_half};
                    stored_estimate <= {aligned_imag, aligned_real};
                end
            end

            assign buffer_previous[buffer][field] = stored_previous;
            assign buffer_estimate[buffer][field] = stored_estimate;
        end

        // Mark written fields, and clear them once the word has gone to memory
        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                buffer_pending[buffer] <= 1'b0;
                previous_mask <= 3'd0;
                estimate_mask <= 3'd0;
            end else if (fill) begin
                if (word_done)
                    buffer_pending[buffer] <= 1'b1;
                previous_mask[stage7_control.slot] <= 1'b1;
                estimate_mask[stage7_control.slot] <= stage7_control.write_estimate;
            end else if (write_now & (issue_buffer == 1'(buffer))) begin
                buffer_pending[buffer] <= 1'b0;
                previous_mask <= 3'd0;
                estimate_mask <= 3'd0;
            end
        end

        assign buffer_previous_mask[buffer] = previous_mask;
        assign buffer_estimate_mask[buffer] = estimate_mask;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fill_buffer <= 1'b0;
            issue_buffer <= 1'b0;
        end else begin
            if (word_done)
                fill_buffer <= ~fill_buffer;
            if (write_now)
                issue_buffer <= ~issue_buffer;
        end
    end

    // Carrier memories
    // A read always takes the port and a finished word is written in the next free cycle.
    logic [8:0]  memory_address;
    logic [2:0]  previous_mask;
    logic [2:0]  estimate_mask;
    logic [63:0] previous_data;
    logic [63:0] estimate_data;

    assign memory_address = read_now ? word : buffer_word[issue_buffer];
    assign previous_mask = buffer_previous_mask[issue_buffer];
    assign estimate_mask = buffer_estimate_mask[issue_buffer];
    assign previous_data = {1'b0, buffer_previous[issue_buffer][2], buffer_previous[issue_buffer][1],
                            buffer_previous[issue_buffer][0]};
    assign estimate_data = {4'd0, buffer_estimate[issue_buffer][2], buffer_estimate[issue_buffer][1],
                            buffer_estimate[issue_buffer][0]};

    sram_512x64 previous (
        .clk(clk),
        .enable(read_now | write_now),
        .write(write_now),
        .address(memory_address),
        .write_data(previous_data),
        .write_mask({1'b0, {21{previous_mask[2]}}, {21{previous_mask[1]}}, {21{previous_mask[0]}}}),
        .read_data(previous_read),
        .test_enable(clock_gate_bypass)
    );

    sram_512x64 reference (
        .clk(clk),
        .enable(read_now | (write_now & (estimate_mask != 3'd0))),
        .write(write_now),
        .address(memory_address),
        .write_data(estimate_data),
        .write_mask({4'd0, {20{estimate_mask[2]}}, {20{estimate_mask[1]}}, {20{estimate_mask[0]}}}),
        .read_data(estimate_read),
        .test_enable(clock_gate_bypass)
    );

    // Estimate queue
    // Every beat is written to the queue, and a beat that finds the queue empty also goes
    // straight to the output register, where its entry is popped in the same cycle.
    logic        beat_push;
    logic [25:0] beat;
    logic [25:0] queue_data [QUEUE_DEPTH];
    logic [3:0]  queue_write;
    logic [3:0]  queue_read;
    logic [3:0]  queue_count;
    logic        queue_empty;
    logic [25:0] output_beat;
    logic        beat_reached;
    logic [QUEUE_DEPTH-1:0] queue_reached;
    logic        output_reached;
    logic        output_load;
    logic        output_fill;

    assign beat_push = stage7_valid & stage7_control.stream;
    assign beat = {stage7_control.last, stage7_control.first, stage7_control.due,
                   stage7_control.zero ? 20'd0 : {correction_imag, correction_real}};
    assign queue_empty = queue_count == 4'd0;
    assign output_beat = queue_empty ? beat : queue_data[queue_read];
    assign beat_reached = stage7_control.reached | (strobe_count == stage7_control.due);
    assign output_reached = (queue_empty ? beat_reached : queue_reached[queue_read])
                            | (strobe_count == output_beat[23:20]);

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
        logic        entry_clk;
        logic [25:0] stored_beat;

        clock_gate u_entry_gate (
            .clk(clk),
            .enable(beat_push & (queue_write == 4'(entry))),
            .test_enable(clock_gate_bypass),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk or negedge reset_n) begin
            if (!reset_n)
                stored_beat <= 26'd0;
            else
                stored_beat <= beat;
        end

        assign queue_data[entry] = stored_beat;

        // Set the entry's reached mark once its due strobe is counted
        logic stored_reached;

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n)
                stored_reached <= 1'b0;
            else if (beat_push & (queue_write == 4'(entry)))
                stored_reached <= beat_reached;
            else
                stored_reached <= stored_reached | (strobe_count == stored_beat[23:20]);
        end

        assign queue_reached[entry] = stored_reached;
    end

    // Queue pointers
    logic queue_write_clk;
    logic queue_read_clk;
    logic queue_count_clk;

    clock_gate u_queue_write_gate (
        .clk(clk),
        .enable(beat_push),
        .test_enable(clock_gate_bypass),
        .gated_clk(queue_write_clk)
    );

    clock_gate u_queue_read_gate (
        .clk(clk),
        .enable(output_fill),
        .test_enable(clock_gate_bypass),
        .gated_clk(queue_read_clk)
    );

    clock_gate u_queue_count_gate (
        .clk(clk),
        .enable(beat_push ^ output_fill),
        .test_enable(clock_gate_bypass),
        .gated_clk(queue_count_clk)
    );

    always_ff @(posedge queue_write_clk or negedge reset_n) begin
        if (!reset_n)
            queue_write <= 4'd0;
        else
            queue_write <= (queue_write == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_write + 4'd1;
    end

    always_ff @(posedge queue_read_clk or negedge reset_n) begin
        if (!reset_n)
            queue_read <= 4'd0;
        else
            queue_read <= (queue_read == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_read + 4'd1;
    end

    always_ff @(posedge queue_count_clk or negedge reset_n) begin
        if (!reset_n)
            queue_count <= 4'd0;
        else
            queue_count <= beat_push ? queue_count + 4'd1 : queue_count - 4'd1;
    end

    // Output register
    logic output_clk;

    assign output_load = ~estimate_tvalid | estimate_tready;
    assign output_fill = output_load & (~queue_empty | beat_push);

    clock_gate u_output_gate (
        .clk(clk),
        .enable(output_fill),
        .test_enable(clock_gate_bypass),
        .gated_clk(output_clk)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            estimate_tvalid <= 1'b0;
            due_push <= 1'b0;
        end else begin
            if (output_load)
                estimate_tvalid <= ~queue_empty | beat_push;
            due_push <= output_fill & output_beat[24];
        end
    end

    always_ff @(posedge output_clk or negedge reset_n) begin
        if (!reset_n) begin
            estimate_tdata <= 20'd0;
            estimate_tlast <= 1'b0;
            due_strobe <= 4'd0;
            due_reached <= 1'b0;
        end else begin
            estimate_tdata <= output_beat[19:0];
            estimate_tlast <= output_beat[25];
            due_strobe <= output_beat[23:20];
            due_reached <= output_reached;
        end
    end

    // Reserve a slot for every carrier that carrier_tready lets in
    logic       transfer_done;
    logic [1:0] released;
    logic [3:0] reserved;
    logic [3:0] reserved_next;

    assign released = {1'b0, input_ready & ~carrier_active}
                      + {1'b0, stage2_valid & ~carrier_stream}
                      + {1'b0, transfer_done};
    assign reserved_next = reserved + 4'(carrier_tready) - 4'(released);

    // Hold carrier_tready low after a tlast beat
    // A symbol's last word is written 8 cycles after its last carrier is transferred, and the next
    // symbol reads word 0 one cycle after its first carrier. Seven cycles without a transfer let a
    // symbol cut short by tlast finish its writes before the next symbol reads them.
    logic       last_transfer;
    logic [2:0] settle;
    logic [2:0] settle_next;

    assign last_transfer = carrier_tvalid & carrier_tready & carrier_tlast;
    assign settle_next = last_transfer ? SETTLE : settle - 3'(settle != 3'd0);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            transfer_done <= 1'b0;
            reserved <= 4'd0;
            settle <= 3'd0;
            carrier_tready <= 1'b0;
        end else begin
            transfer_done <= estimate_tvalid & estimate_tready;
            reserved <= reserved_next;
            settle <= settle_next;
            carrier_tready <= (reserved_next < SLOTS) & (settle_next == 3'd0);
        end
    end

endmodule
