// ===========================================================================
// fdc_bfly.sv : radix-2 butterfly, forward and inverse
// ===========================================================================

module fdc_bfly (
  input  logic        clk,
  input  logic        inverse,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] twiddle,
  output logic [31:0] result_x,
  output logic [31:0] result_y
);

  // The datapath has no reset. Its results reach the banks only through
  // the write crossbar, whose enables come from the reset sequencer.

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -18'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // =========================================================================
  // Stage 1: crossbar register with pre-adder, twiddle register
  // =========================================================================
  // Forward: multiplicand A - B, bypass rnd(A + B, 1).
  // Inverse: multiplicand B, bypass A.
  // rnd(A + B, 1) always fits 16 bits, so the forward X needs no saturation.

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;

  assign a_re = operand_a[31:16];
  assign a_im = operand_a[15:0];
  assign b_re = operand_b[31:16];
  assign b_im = operand_b[15:0];
  assign sum_re = a_re + b_re + 17'sd1;
  assign sum_im = a_im + b_im + 17'sd1;
  assign diff_re = a_re - b_re;
  assign diff_im = a_im - b_im;

  logic signed [16:0] multiplicand_re;
  logic signed [16:0] multiplicand_im;
  logic signed [15:0] bypass_re_1;
  logic signed [15:0] bypass_im_1;
  logic [31:0]        twiddle_1;

  always_ff @(posedge clk) begin
    twiddle_1 <= twiddle;
    if (inverse) begin
      multiplicand_re <= {b_re[15], b_re};
      multiplicand_im <= {b_im[15], b_im};
      bypass_re_1 <= a_re;
      bypass_im_1 <= a_im;
    end else begin
      multiplicand_re <= diff_re;
      multiplicand_im <= diff_im;
      bypass_re_1 <= sum_re[16:1];
      bypass_im_1 <= sum_im[16:1];
    end
  end

  // =========================================================================
  // Stage 2: partial products
  // =========================================================================
  // Each twiddle component is split into a signed upper byte and an
  // unsigned lower byte, so the 17 x 16 products take two stages.

  logic signed [7:0]  twiddle_re_high;
  logic signed [8:0]  twiddle_re_low;
  logic signed [7:0]  twiddle_im_high;
  logic signed [8:0]  twiddle_im_low;

  assign twiddle_re_high = twiddle_1[31:24];
  assign twiddle_re_low = {1'b0, twiddle_1[23:16]};
  assign twiddle_im_high = twiddle_1[15:8];
  assign twiddle_im_low = {1'b0, twiddle_1[7:0]};

  logic signed [24:0] re_re_high;
  logic signed [25:0] re_re_low;
  logic signed [24:0] im_im_high;
  logic signed [25:0] im_im_low;
  logic signed [24:0] im_re_high;
  logic signed [25:0] im_re_low;
  logic signed [24:0] re_im_high;
  logic signed [25:0] re_im_low;
  logic signed [15:0] bypass_re_2;
  logic signed [15:0] bypass_im_2;

  always_ff @(posedge clk) begin
    re_re_high <= multiplicand_re * twiddle_re_high;
    re_re_low <= multiplicand_re * twiddle_re_low;
    im_im_high <= multiplicand_im * twiddle_im_high;
    im_im_low <= multiplicand_im * twiddle_im_low;
    im_re_high <= multiplicand_im * twiddle_re_high;
    im_re_low <= multiplicand_im * twiddle_re_low;
    re_im_high <= multiplicand_re * twiddle_im_high;
    re_im_low <= multiplicand_re * twiddle_im_low;
    bypass_re_2 <= bypass_re_1;
    bypass_im_2 <= bypass_im_1;
  end

  // =========================================================================
  // Stage 3: product sums
  // =========================================================================
  // The rounding offset of rnd(., 15) is added here in both directions.

  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [15:0] bypass_re_3;
  logic signed [15:0] bypass_im_3;

  always_ff @(posedge clk) begin
    product_re <= ((33'(re_re_high) - 33'(im_im_high)) <<< 8) + 33'(re_re_low) - 33'(im_im_low) + 33'sd16384;
    product_im <= ((33'(im_re_high) + 33'(re_im_high)) <<< 8) + 33'(im_re_low) + 33'(re_im_low) + 33'sd16384;
    bypass_re_3 <= bypass_re_2;
    bypass_im_3 <= bypass_im_2;
  end

  // =========================================================================
  // Stage 4: post-adder, scaling and saturation
  // =========================================================================
  // Forward: X is the bypass, Y the rounded product.
  // Inverse: X = A + t and Y = A - t, with A scaled by 2^14. The product
  // already holds the rounding offset 2^14, so Y adds it twice.

  logic signed [32:0] scaled_re;
  logic signed [32:0] scaled_im;
  logic signed [32:0] upper_re;
  logic signed [32:0] upper_im;
  logic signed [32:0] lower_re;
  logic signed [32:0] lower_im;

  assign scaled_re = 33'(bypass_re_3) <<< 14;
  assign scaled_im = 33'(bypass_im_3) <<< 14;
  assign upper_re = scaled_re + product_re;
  assign upper_im = scaled_im + product_im;
  assign lower_re = scaled_re + 33'sd32768 - product_re;
  assign lower_im = scaled_im + 33'sd32768 - product_im;

  always_ff @(posedge clk) begin
    if (inverse) begin
      result_x <= {saturate(upper_re[32:15]), saturate(upper_im[32:15])};
      result_y <= {saturate(lower_re[32:15]), saturate(lower_im[32:15])};
    end else begin
      result_x <= {bypass_re_3, bypass_im_3};
      result_y <= {saturate(product_re[32:15]), saturate(product_im[32:15])};
    end
  end

endmodule
