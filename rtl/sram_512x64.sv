// 512 x 64 SRAM

module sram_512x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    output logic [63:0] read_data,
    input  logic        test_enable
);

    logic        read_request;
    logic        read_pending;
    logic        read_clk;
    logic [63:0] macro_data;

    // Macro with BIST port tied off
    RM_IHPSG13_1P_512x64_c2_bm_bist macro (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(read_request),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM(write_mask),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0),
        .A_BIST_DIN('0),
        .A_BIST_BM('0)
    );

    // Track read requests
    assign read_request = enable & ~write;

    always_ff @(posedge clk) begin
        read_pending <= read_request;
    end

    // Register read data at the macro pins
    clock_gate u_read_gate (
        .clk(clk),
        .enable(read_pending),
        .test_enable(test_enable),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= macro_data;
    end

endmodule
