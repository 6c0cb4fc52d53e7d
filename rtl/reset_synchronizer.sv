// Reset synchronizer

module reset_synchronizer (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic reset_n_out
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Pass the pin straight through in test mode so the tester owns the reset
    assign reset_n_out = test_mode ? reset_n : second_stage;

endmodule
