// ===========================================================================
// fdc_fp10_recip.sv : 10-bit float reciprocal, unlimited exponent
// ===========================================================================

module fdc_fp10_recip (
    input  logic [9:0]        x,
    output logic signed [6:0] exponent,
    output logic [4:0]        fraction
);

    fdc_fp10_rtab u_table (
        .index    (x[4:0]),
        .fraction (fraction)
    );

    // The exponent is kept below 1, so that 1/x of a large float still
    // gives a gain within range
    assign exponent = (x[4:0] == 5'd0) ? 7'sd30 - $signed({2'b00, x[9:5]}) : 7'sd29 - $signed({2'b00, x[9:5]});

endmodule
