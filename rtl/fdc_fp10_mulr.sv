// ===========================================================================
// fdc_fp10_mulr.sv : 10-bit float multiply, round and pack
// ===========================================================================

module fdc_fp10_mulr (
    input  logic              zero,
    input  logic signed [6:0] exponent,
    input  logic [11:0]       product,
    output logic [9:0]        result
);

    logic       high;
    logic [5:0] truncated;
    logic       round_bit;
    logic [5:0] mantissa;
    logic       mantissa_carry;
    logic       step;
    logic       low_kept;
    logic       low_full;
    logic       high_kept;
    logic       high_full;
    logic [4:0] exponent_next;

    // rounding position
    assign high = product[11];
    assign truncated = high ? product[11:6] : product[10:5];
    assign round_bit = high ? product[5] : product[4];
    assign mantissa = truncated + {5'd0, round_bit};
    assign mantissa_carry = (&truncated) & round_bit;

    // A mantissa of 64 carries into the exponent and leaves a zero fraction.
    // The product of two mantissas is at most 63 x 63 = 3969, so one of
    // 2048 or more never rounds up to 64 and the exponent steps by one at
    // most. Both outcomes are decided from the exponent alone, in parallel
    // with the product.
    assign step = high | mantissa_carry;
    assign low_kept = (exponent >= 7'sd1);
    assign low_full = (exponent >= 7'sd32);
    assign high_kept = (exponent >= 7'sd0);
    assign high_full = (exponent >= 7'sd31);
    assign exponent_next = exponent[4:0] + 5'd1;

    always_comb begin
        if (zero || !(step ? high_kept : low_kept)) begin
            result = 10'd0;
        end else if (step ? high_full : low_full) begin
            result = 10'h3ff;
        end else begin
            result = {step ? exponent_next : exponent[4:0], mantissa[4:0]};
        end
    end

endmodule
