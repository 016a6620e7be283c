// ===========================================================================
// fdc_fp10_recip.sv : 10-bit float reciprocal
// ===========================================================================

module fdc_fp10_recip (
    input  logic [9:0] x,
    output logic [9:0] result
);

    logic [4:0]        fraction;
    logic signed [6:0] exponent;

    fdc_fp10_rtab u_table (
        .index    (x[4:0]),
        .fraction (fraction)
    );

    assign exponent = (x[4:0] == 5'd0) ? 7'sd30 - $signed({2'b00, x[9:5]}) : 7'sd29 - $signed({2'b00, x[9:5]});

    always_comb begin
        if (x[9:5] == 5'd0) begin
            result = 10'h3ff;
        end else if (exponent <= 7'sd0) begin
            result = 10'd0;
        end else begin
            result = {exponent[4:0], fraction};
        end
    end

endmodule
