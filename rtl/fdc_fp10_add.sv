// ===========================================================================
// fdc_fp10_add.sv : 10-bit float add
// ===========================================================================

module fdc_fp10_add (
    input  logic [9:0] x,
    input  logic [9:0] y,
    output logic [9:0] result
);

    logic       x_zero;
    logic       y_zero;
    logic       x_larger;
    logic [4:0] large_exponent;
    logic [4:0] small_exponent;
    logic [5:0] large_mantissa;
    logic [5:0] small_mantissa;
    logic [4:0] distance;
    logic [6:0] aligned;
    logic [7:0] sum;
    logic       carry;
    logic [5:0] truncated;
    logic       round_bit;
    logic [6:0] mantissa;
    logic [6:0] final_exponent;

    assign x_zero = (x[9:5] == 5'd0);
    assign y_zero = (y[9:5] == 5'd0);

    // order by exponent
    assign x_larger = (x[9:5] >= y[9:5]);
    assign large_exponent = x_larger ? x[9:5] : y[9:5];
    assign small_exponent = x_larger ? y[9:5] : x[9:5];
    assign large_mantissa = x_larger ? {1'b1, x[4:0]} : {1'b1, y[4:0]};
    assign small_mantissa = x_larger ? {1'b1, y[4:0]} : {1'b1, x[4:0]};
    assign distance = large_exponent - small_exponent;

    // Only bits 14 to 7 of the aligned sum reach the rounded mantissa, and
    // the large operand has no bits below 8, so no carry comes from below.
    assign aligned = {small_mantissa, 1'b0} >> distance;
    assign sum = {1'b0, large_mantissa, 1'b0} + {1'b0, aligned};

    // normalize and round
    assign carry = sum[7];
    assign truncated = carry ? sum[7:2] : sum[6:1];
    assign round_bit = carry ? sum[1] : sum[0];
    assign mantissa = {1'b0, truncated} + {6'd0, round_bit};
    assign final_exponent = {2'b00, large_exponent} + {6'd0, carry} + {6'd0, mantissa[6]};

    always_comb begin
        if (x_zero && y_zero) begin
            result = 10'd0;
        end else if (x_zero) begin
            result = y;
        end else if (y_zero) begin
            result = x;
        end else if (final_exponent >= 7'd32) begin
            result = 10'h3ff;
        end else begin
            result = {final_exponent[4:0], mantissa[4:0]};
        end
    end

endmodule
