// ===========================================================================
// fdc_fp10_from_fix.sv : unsigned fixed point to 10-bit float
// ===========================================================================

// OFFSET is the float exponent of a value whose leading one is at bit 0:
// 0 for a coefficient (15 fraction bits) and -1 for a block sum (16).
module fdc_fp10_from_fix #(
    parameter int WIDTH  = 40,
    parameter int OFFSET = -1
) (
    input  logic [WIDTH-1:0] value,
    output logic [9:0]       result
);

    localparam int LW = $clog2(WIDTH);

    logic [LW-1:0]    lead;
    logic [WIDTH+6:0] normalized;
    logic [6:0]       mantissa;
    logic signed [8:0] exponent;

    // leading one
    always_comb begin
        lead = '0;
        for (int i = 0; i < WIDTH; i++) begin
            if (value[i]) begin
                lead = LW'(i);
            end
        end
    end

    // Normalize so that the leading one lands on the top bit. Seven zeros
    // below the value give the round bit and the bits of a left shift.
    assign normalized = {value, 7'd0} << (LW'(WIDTH - 1) - lead);
    assign mantissa = {1'b0, normalized[WIDTH+6:WIDTH+1]} + {6'd0, normalized[WIDTH]};
    assign exponent = $signed({1'b0, 8'(lead)}) + 9'(OFFSET) + $signed({8'd0, mantissa[6]});

    always_comb begin
        if (value == '0 || exponent <= 9'sd0) begin
            result = 10'd0;
        end else if (exponent >= 9'sd32) begin
            result = 10'h3ff;
        end else begin
            result = {exponent[4:0], mantissa[4:0]};
        end
    end

endmodule
