// Mode I phase reference

module phase_reference (
    input  logic signed [10:0] carrier_index,
    output logic [1:0]         phase
);

    // Phase parameter h[i][j] of EN 300 401 clause 14.3.2, j = 0 in the top bits
    localparam logic [63:0] H0 = {
        2'd0, 2'd2, 2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2, 2'd0, 2'd0, 2'd0, 2'd2, 2'd2, 2'd1, 2'd1,
        2'd0, 2'd2, 2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2, 2'd0, 2'd0, 2'd0, 2'd2, 2'd2, 2'd1, 2'd1
    };
    localparam logic [63:0] H1 = {
        2'd0, 2'd3, 2'd2, 2'd3, 2'd0, 2'd1, 2'd3, 2'd0, 2'd2, 2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3, 2'd0,
        2'd0, 2'd3, 2'd2, 2'd3, 2'd0, 2'd1, 2'd3, 2'd0, 2'd2, 2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3, 2'd0
    };
    localparam logic [63:0] H2 = {
        2'd0, 2'd0, 2'd0, 2'd2, 2'd0, 2'd2, 2'd1, 2'd3, 2'd2, 2'd2, 2'd0, 2'd2, 2'd2, 2'd0, 2'd1, 2'd3,
        2'd0, 2'd0, 2'd0, 2'd2, 2'd0, 2'd2, 2'd1, 2'd3, 2'd2, 2'd2, 2'd0, 2'd2, 2'd2, 2'd0, 2'd1, 2'd3
    };
    localparam logic [63:0] H3 = {
        2'd0, 2'd1, 2'd2, 2'd1, 2'd0, 2'd3, 2'd3, 2'd2, 2'd2, 2'd3, 2'd2, 2'd1, 2'd2, 2'd1, 2'd3, 2'd2,
        2'd0, 2'd1, 2'd2, 2'd1, 2'd0, 2'd3, 2'd3, 2'd2, 2'd2, 2'd3, 2'd2, 2'd1, 2'd2, 2'd1, 2'd3, 2'd2
    };

    // Look up (i, n) of the row that starts at k'
    // Every mode I row spans 32 carriers, so k_min = k' and k_max = k' + 31.
    function automatic logic [3:0] table_row(input logic signed [10:0] first_index);
        case (first_index)
            -11'sd768: table_row = {2'd0, 2'd1};
            -11'sd736: table_row = {2'd1, 2'd2};
            -11'sd704: table_row = {2'd2, 2'd0};
            -11'sd672: table_row = {2'd3, 2'd1};
            -11'sd640: table_row = {2'd0, 2'd3};
            -11'sd608: table_row = {2'd1, 2'd2};
            -11'sd576: table_row = {2'd2, 2'd2};
            -11'sd544: table_row = {2'd3, 2'd3};
            -11'sd512: table_row = {2'd0, 2'd2};
            -11'sd480: table_row = {2'd1, 2'd1};
            -11'sd448: table_row = {2'd2, 2'd2};
            -11'sd416: table_row = {2'd3, 2'd3};
            -11'sd384: table_row = {2'd0, 2'd1};
            -11'sd352: table_row = {2'd1, 2'd2};
            -11'sd320: table_row = {2'd2, 2'd3};
            -11'sd288: table_row = {2'd3, 2'd3};
            -11'sd256: table_row = {2'd0, 2'd2};
            -11'sd224: table_row = {2'd1, 2'd2};
            -11'sd192: table_row = {2'd2, 2'd2};
            -11'sd160: table_row = {2'd3, 2'd1};
            -11'sd128: table_row = {2'd0, 2'd1};
            -11'sd96:  table_row = {2'd1, 2'd3};
            -11'sd64:  table_row = {2'd2, 2'd1};
            -11'sd32:  table_row = {2'd3, 2'd2};
            11'sd1:    table_row = {2'd0, 2'd3};
            11'sd33:   table_row = {2'd3, 2'd1};
            11'sd65:   table_row = {2'd2, 2'd1};
            11'sd97:   table_row = {2'd1, 2'd1};
            11'sd129:  table_row = {2'd0, 2'd2};
            11'sd161:  table_row = {2'd3, 2'd2};
            11'sd193:  table_row = {2'd2, 2'd1};
            11'sd225:  table_row = {2'd1, 2'd0};
            11'sd257:  table_row = {2'd0, 2'd2};
            11'sd289:  table_row = {2'd3, 2'd2};
            11'sd321:  table_row = {2'd2, 2'd3};
            11'sd353:  table_row = {2'd1, 2'd3};
            11'sd385:  table_row = {2'd0, 2'd0};
            11'sd417:  table_row = {2'd3, 2'd2};
            11'sd449:  table_row = {2'd2, 2'd1};
            11'sd481:  table_row = {2'd1, 2'd3};
            11'sd513:  table_row = {2'd0, 2'd3};
            11'sd545:  table_row = {2'd3, 2'd3};
            11'sd577:  table_row = {2'd2, 2'd3};
            11'sd609:  table_row = {2'd1, 2'd0};
            11'sd641:  table_row = {2'd0, 2'd3};
            11'sd673:  table_row = {2'd3, 2'd0};
            11'sd705:  table_row = {2'd2, 2'd1};
            11'sd737:  table_row = {2'd1, 2'd1};
            default:   table_row = 4'd0;
        endcase
    endfunction

    logic signed [10:0] first_index;
    logic [4:0]         offset;
    logic [1:0]         row_i;
    logic [1:0]         row_n;

    // Find k' of the row holding k
    always_comb begin
        if (carrier_index > 11'sd0)
            first_index = ((carrier_index - 11'sd1) & ~11'sd31) + 11'sd1;
        else
            first_index = ((carrier_index + 11'sd768) & ~11'sd31) - 11'sd768;
    end

    assign offset = 5'(carrier_index - first_index);
    assign {row_i, row_n} = table_row(first_index);

    // Add n modulo 4
    always_comb begin
        case (row_i)
            2'd0: phase = H0[7'd63 - {offset, 1'b0} -: 2] + row_n;
            2'd1: phase = H1[7'd63 - {offset, 1'b0} -: 2] + row_n;
            2'd2: phase = H2[7'd63 - {offset, 1'b0} -: 2] + row_n;
            default: phase = H3[7'd63 - {offset, 1'b0} -: 2] + row_n;
        endcase
    end

endmodule
