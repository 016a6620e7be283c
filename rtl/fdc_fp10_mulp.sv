// ===========================================================================
// fdc_fp10_mulp.sv : 10-bit float multiply, mantissa product
// ===========================================================================

module fdc_fp10_mulp (
    input  logic [9:0]        x,
    input  logic [9:0]        y,
    output logic              zero,
    output logic signed [6:0] exponent,
    output logic [11:0]       product
);

    assign zero = (x[9:5] == 5'd0) || (y[9:5] == 5'd0);
    assign exponent = $signed({2'b00, x[9:5]}) + $signed({2'b00, y[9:5]}) - 7'sd15;
    assign product = {6'd0, 1'b1, x[4:0]} * {6'd0, 1'b1, y[4:0]};

endmodule
