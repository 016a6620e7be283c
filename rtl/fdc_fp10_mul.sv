// ===========================================================================
// fdc_fp10_mul.sv : 10-bit float multiply
// ===========================================================================

module fdc_fp10_mul (
    input  logic [9:0] x,
    input  logic [9:0] y,
    output logic [9:0] result
);

    logic              zero;
    logic signed [6:0] exponent;
    logic [11:0]       product;

    fdc_fp10_mulp u_product (
        .x        (x),
        .y        (y),
        .zero     (zero),
        .exponent (exponent),
        .product  (product)
    );

    fdc_fp10_mulr u_round (
        .zero     (zero),
        .exponent (exponent),
        .product  (product),
        .result   (result)
    );

endmodule
