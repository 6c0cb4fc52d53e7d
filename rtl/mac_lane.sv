// MAC lane

module mac_lane #(
    parameter int INDEX = 0,
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        clock_gate_bypass,

    input  logic        broadcast_load,
    input  logic        tap_load,
    input  logic        product_load,
    input  logic        walk_enable,
    input  logic        first_step,
    input  logic        last_step,

    input  logic [19:0] broadcast,
    input  logic [23:0] tap,
    input  logic [47:0] neighbour_first,
    output logic [47:0] first_entry,
    output logic [47:0] estimate
);

    localparam int ENTRIES = 24;
    localparam int GROUP_SIZE = 3;
    localparam int GROUPS = ENTRIES / GROUP_SIZE;

    logic        broadcast_clk;
    logic [19:0] operand;

    logic        tap_clk;
    logic [23:0] tap_value;

    logic               product_clk;
    logic signed [21:0] full_rr;
    logic signed [21:0] full_ii;
    logic signed [21:0] full_ri;
    logic signed [21:0] full_ir;
    logic signed [15:0] product_rr;
    logic signed [15:0] product_ii;
    logic signed [15:0] product_ri;
    logic signed [15:0] product_ir;

    logic signed [16:0] term_real;
    logic signed [16:0] term_imag;
    logic [47:0]        older;
    logic [47:0]        boundary;
    logic [23:0]        sum_real;
    logic [23:0]        sum_imag;
    logic [47:0]        sum;

    logic [GROUPS-1:0]  partial_clk;
    logic [47:0]        partial [ENTRIES];
    logic [47:0]        shift_in [ENTRIES];

    // Copy the broadcast operand
    clock_gate u_broadcast_gate (
        .clk(clk),
        .enable(broadcast_load),
        .test_enable(clock_gate_bypass),
        .gated_clk(broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
        operand <= broadcast;
    end

    // Load the tap register
    clock_gate u_tap_gate (
        .clk(clk),
        .enable(tap_load),
        .test_enable(clock_gate_bypass),
        .gated_clk(tap_clk)
    );

    always_ff @(posedge tap_clk) begin
        tap_value <= tap;
    end

    // Multiply and truncate to 16 bits
    assign full_rr = signed'(tap_value[11:0]) * signed'(operand[9:0]);
    assign full_ii = signed'(tap_value[23:12]) * signed'(operand[19:10]);
    assign full_ri = signed'(tap_value[11:0]) * signed'(operand[19:10]);
    assign full_ir = signed'(tap_value[23:12]) * signed'(operand[9:0]);

    clock_gate u_product_gate (
        .clk(clk),
        .enable(product_load),
        .test_enable(clock_gate_bypass),
        .gated_clk(product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_rr <= 16'(full_rr >>> 6);
        product_ii <= 16'(full_ii >>> 6);
        product_ri <= 16'(full_ri >>> 6);
        product_ir <= 16'(full_ir >>> 6);
    end

    // Add the lane term
    assign term_real = 17'(product_rr) - 17'(product_ii);
    assign term_imag = 17'(product_ri) + 17'(product_ir);
    assign older = last_step ? boundary : partial[1];
    assign sum_real = older[23:0] + 24'(term_real);
    assign sum_imag = older[47:24] + 24'(term_imag);
    assign sum = {sum_imag, sum_real};

    // Shift the partial sums
    // Each entry moves up by one on every walk step and the new sum enters at
    // the tail, so after 24 steps entry 0 again holds the sum of the lane's
    // first tap.
    // Three entries (144 flops) share one clock gate.
    for (genvar group = 0; group < GROUPS; group++) begin : partial_gate
        clock_gate u_gate (
            .clk(clk),
            .enable(walk_enable),
            .test_enable(clock_gate_bypass),
            .gated_clk(partial_clk[group])
        );
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : partial_entry
        logic [47:0] value;

        if (entry == ENTRIES - 1) begin : tail
            assign shift_in[entry] = sum;
        end else begin : body
            assign shift_in[entry] = partial[entry + 1];
        end

        always_ff @(posedge partial_clk[entry / GROUP_SIZE] or negedge reset_n) begin
            if (!reset_n) begin
                value <= '0;
            end else begin
                value <= shift_in[entry];
            end
        end

        assign partial[entry] = value;
    end

    assign first_entry = partial[0];

    // Keep the neighbour's first entry
    // The boundary register takes it at step 0, before the neighbour
    // overwrites it, for use at step 23. The last lane adds zero.
    if (INDEX == LANES - 1) begin : last_lane
        assign boundary = '0;
    end else begin : inner_lane
        logic boundary_clk;

        clock_gate u_boundary_gate (
            .clk(clk),
            .enable(first_step),
            .test_enable(clock_gate_bypass),
            .gated_clk(boundary_clk)
        );

        always_ff @(posedge boundary_clk) begin
            boundary <= neighbour_first;
        end
    end

    // Keep the estimate in lane 0
    // The step-0 sum is the next sample's estimate. Holding it here spares the
    // subtract the wait until it reaches the head of the shift register.
    if (INDEX == 0) begin : first_lane
        logic estimate_clk;

        clock_gate u_estimate_gate (
            .clk(clk),
            .enable(first_step),
            .test_enable(clock_gate_bypass),
            .gated_clk(estimate_clk)
        );

        always_ff @(posedge estimate_clk or negedge reset_n) begin
            if (!reset_n) begin
                estimate <= '0;
            end else begin
                estimate <= sum;
            end
        end
    end else begin : other_lane
        assign estimate = '0;
    end

    // Check that every entry moves after the walk enable
    // The property avoids the implication operator because Icarus parses only
    // Boolean properties.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : shift_check
        assert property (@(posedge clk) disable iff (!reset_n) !$past(walk_enable) || partial[entry] == $past(shift_in[entry]));
    end

endmodule
