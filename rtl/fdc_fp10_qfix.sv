// ===========================================================================
// fdc_fp10_qfix.sv : 10-bit float to block sum
// ===========================================================================

module fdc_fp10_qfix (
    input  logic [9:0]  x,
    output logic [39:0] result
);

    logic [4:0]  exponent;
    logic [39:0] full;

    assign exponent = x[9:5];
    assign full = {34'd0, 1'b1, x[4:0]};

    always_comb begin
        case (exponent)
            5'd0: result = 40'd0;
            5'd1: result = (full + 40'd4) >> 3;
            5'd2: result = (full + 40'd2) >> 2;
            5'd3: result = (full + 40'd1) >> 1;
            default: result = full << (exponent - 5'd4);
        endcase
    end

endmodule
