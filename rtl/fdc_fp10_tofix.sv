// ===========================================================================
// fdc_fp10_tofix.sv : 10-bit float gain to fixed point
// ===========================================================================

// The gain is mantissa << shift. Keeping the two apart lets the tracker
// multiply by the 6-bit mantissa and shift afterwards.
module fdc_fp10_tofix (
    input  logic [9:0] x,
    output logic [5:0] mantissa,
    output logic [3:0] shift
);

    logic [4:0] exponent;
    logic [5:0] full;

    assign exponent = x[9:5];
    assign full = {1'b1, x[4:0]};

    always_comb begin
        mantissa = 6'd0;
        shift = 4'd0;
        case (exponent)
            5'd0: begin
                mantissa = 6'd0;
            end
            5'd1: begin
                mantissa = {4'd0, full[5:4]} + {5'd0, full[3]};
            end
            5'd2: begin
                mantissa = {3'd0, full[5:3]} + {5'd0, full[2]};
            end
            5'd3: begin
                mantissa = {2'd0, full[5:2]} + {5'd0, full[1]};
            end
            5'd4: begin
                mantissa = {1'd0, full[5:1]} + {5'd0, full[0]};
            end
            default: begin
                if (exponent >= 5'd15) begin
                    mantissa = 6'd32;
                    shift = 4'd10;
                end else begin
                    mantissa = full;
                    shift = exponent[3:0] - 4'd5;
                end
            end
        endcase
    end

endmodule
