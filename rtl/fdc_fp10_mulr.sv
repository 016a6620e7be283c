// ===========================================================================
// fdc_fp10_mulr.sv : 10-bit float multiply, round and pack
// ===========================================================================

module fdc_fp10_mulr (
    input  logic              zero,
    input  logic signed [6:0] exponent,
    input  logic [11:0]       product,
    output logic [9:0]        result
);

    logic              high;
    logic [5:0]        truncated;
    logic              round_bit;
    logic [6:0]        mantissa;
    logic signed [7:0] final_exponent;

    // rounding position
    assign high = product[11];
    assign truncated = high ? product[11:6] : product[10:5];
    assign round_bit = high ? product[5] : product[4];
    assign mantissa = {1'b0, truncated} + {6'd0, round_bit};

    // A mantissa of 64 carries into the exponent and leaves a zero fraction.
    assign final_exponent = {exponent[6], exponent} + {7'd0, high} + {7'd0, mantissa[6]};

    always_comb begin
        if (zero || final_exponent <= 8'sd0) begin
            result = 10'd0;
        end else if (final_exponent >= 8'sd32) begin
            result = 10'h3ff;
        end else begin
            result = {final_exponent[4:0], mantissa[4:0]};
        end
    end

endmodule
