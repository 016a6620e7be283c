// ===========================================================================
// fdc_fp10_sint.sv : 10-bit float to integer
// ===========================================================================

module fdc_fp10_sint (
    input  logic [9:0]  x,
    output logic [16:0] result
);

    logic [4:0]  exponent;
    logic [4:0]  right;
    logic [24:0] rounded;

    assign exponent = x[9:5];
    assign right = 5'd20 - exponent;
    assign rounded = ({19'd0, 1'b1, x[4:0]} + (25'd1 << (right - 5'd1))) >> right;

    always_comb begin
        if (exponent == 5'd0) begin
            result = 17'd0;
        end else if (exponent >= 5'd20) begin
            result = {11'd0, 1'b1, x[4:0]} << (exponent - 5'd20);
        end else begin
            result = rounded[16:0];
        end
    end

endmodule
