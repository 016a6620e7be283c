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

  // =========================================================================
  // Arithmetic helpers
  // =========================================================================

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -18'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Carry-save adder
  function automatic logic [32:0] csa_sum(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    csa_sum = x ^ y ^ z;
  endfunction

  function automatic logic [32:0] csa_carry(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Radix-4 Booth digits of a twiddle component, or of its negative, as
  // {negative, double, single} per digit
  function automatic logic [23:0] booth_digits(input logic [15:0] value, input logic negate);
    logic [16:0] window;
    logic        high;
    logic        middle;
    logic        low;

    window = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      high = window[2*i+2];
      middle = window[2*i+1];
      low = window[2*i];
      booth_digits[3*i] = middle ^ low;
      booth_digits[3*i+1] = (high & ~middle & ~low) | (~high & middle & low);
      if (negate) begin
        booth_digits[3*i+2] = ~high & (middle | low);
      end else begin
        booth_digits[3*i+2] = high & ~(middle & low);
      end
    end
  endfunction

  // One Booth row, weight 4^position. The sign bit is stored inverted and
  // the row's -2^17 is left to TREE_CONSTANT. The multiplicand never
  // reaches -2^16, so a doubled and negated row fits 18 bits.
  function automatic logic [32:0] booth_row(input logic [16:0] multiplicand, input logic [2:0] digit, input int position);
    logic [17:0] selected;
    logic [17:0] row;

    selected = ({18{digit[0]}} & {multiplicand[16], multiplicand}) | ({18{digit[1]}} & {multiplicand, 1'b0});
    row = selected ^ {18{digit[2]}};
    booth_row = 33'({~row[17], row[16:0]}) << (2 * position);
  endfunction

  // The +1 of every negative row, at bit 2 * position
  function automatic logic [32:0] negative_bits(input logic [23:0] digits);
    negative_bits = '0;
    for (int i = 0; i < 8; i++) begin
      negative_bits[2*i] = digits[3*i+2];
    end
  endfunction

  // Rounding offset 2^14 of rnd(., 15), less the -2^17 * 4^i sign terms
  // of the sixteen Booth rows of one product sum
  localparam logic [32:0] TREE_CONSTANT = 33'd16384 - (33'h5555 << 18);

  // =========================================================================
  // Carry-propagate adders
  // =========================================================================
  // Adders on the critical stages use a Sklansky carry tree whose levels
  // are kept, because synthesis otherwise builds them as slow carry chains.
  //   0, 1  stage 1, A - B (real, imaginary)
  //   2, 3  stage 2, forward 2A + 1 - M
  //   4, 5  stage 4, upper bits 32 to 15
  //   6, 7  stage 4, lower bits 32 to 15

  localparam int ADDERS = 8;

  logic [17:0] adder_x [ADDERS];
  logic [17:0] adder_y [ADDERS];
  logic        adder_carry_in [ADDERS];
  logic [17:0] adder_total [ADDERS];

  for (genvar n = 0; n < ADDERS; n++) begin : g_adder
    logic [17:0]            propagate_bits;
    (* keep *) logic [17:0] group_generate [6];
    (* keep *) logic [17:0] group_propagate [6];

    assign propagate_bits = adder_x[n] ^ adder_y[n];
    assign group_generate[0] = (adder_x[n] & adder_y[n]) | {17'd0, propagate_bits[0] & adder_carry_in[n]};
    assign group_propagate[0] = propagate_bits;

    for (genvar level = 0; level < 5; level++) begin : g_level
      for (genvar i = 0; i < 18; i++) begin : g_bit
        if (((i >> level) & 1) == 1) begin : g_combine
          localparam int LOWER = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
          assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][LOWER]);
          assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][LOWER];
        end else begin : g_pass
          assign group_generate[level+1][i] = group_generate[level][i];
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end

    assign adder_total[n] = propagate_bits ^ {group_generate[5][16:0], adder_carry_in[n]};
  end

  // =========================================================================
  // Stage 1: crossbar register with pre-subtractor, twiddle digits
  // =========================================================================
  // Forward: multiplicand A - B. Inverse: multiplicand B. A is kept for
  // the forward X and the inverse post-adder.

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = operand_a[31:16];
  assign a_im = operand_a[15:0];
  assign b_re = operand_b[31:16];
  assign b_im = operand_b[15:0];

  // A - B as A + ~B + 1
  assign adder_x[0] = {a_re[15], a_re[15], a_re};
  assign adder_y[0] = ~{b_re[15], b_re[15], b_re};
  assign adder_carry_in[0] = 1'b1;
  assign adder_x[1] = {a_im[15], a_im[15], a_im};
  assign adder_y[1] = ~{b_im[15], b_im[15], b_im};
  assign adder_carry_in[1] = 1'b1;

  // The imaginary part's rows read their own copy of the multiplicand, so
  // that each register drives half the Booth multiplexers.
  logic [16:0]            multiplicand_re;
  logic [16:0]            multiplicand_im;
  (* keep *) logic [16:0] multiplicand_copy_re;
  (* keep *) logic [16:0] multiplicand_copy_im;
  logic signed [15:0]     a_re_1;
  logic signed [15:0]     a_im_1;
  logic [23:0]            digits_re;
  logic [23:0]            digits_im;
  logic [23:0]            digits_im_negated;

  always_ff @(posedge clk) begin
    digits_re <= booth_digits(twiddle[31:16], 1'b0);
    digits_im <= booth_digits(twiddle[15:0], 1'b0);
    digits_im_negated <= booth_digits(twiddle[15:0], 1'b1);
    a_re_1 <= a_re;
    a_im_1 <= a_im;
    if (inverse) begin
      multiplicand_re <= {b_re[15], b_re};
      multiplicand_im <= {b_im[15], b_im};
      multiplicand_copy_re <= {b_re[15], b_re};
      multiplicand_copy_im <= {b_im[15], b_im};
    end else begin
      multiplicand_re <= adder_total[0][16:0];
      multiplicand_im <= adder_total[1][16:0];
      multiplicand_copy_re <= adder_total[0][16:0];
      multiplicand_copy_im <= adder_total[1][16:0];
    end
  end

  // =========================================================================
  // Stage 2: Booth rows and carry-save tree to four rows
  // =========================================================================
  // Real part (0): M_re T_re - M_im T_im. Imaginary part (1):
  // M_im T_re + M_re T_im. Each part sums nineteen rows.

  logic [32:0] rows [2][19];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[0][i] = booth_row(multiplicand_re, digits_re[3*i+:3], i);
      rows[0][8+i] = booth_row(multiplicand_im, digits_im_negated[3*i+:3], i);
      rows[1][i] = booth_row(multiplicand_copy_im, digits_re[3*i+:3], i);
      rows[1][8+i] = booth_row(multiplicand_copy_re, digits_im[3*i+:3], i);
    end
    rows[0][16] = negative_bits(digits_re);
    rows[0][17] = negative_bits(digits_im_negated);
    rows[1][16] = negative_bits(digits_re);
    rows[1][17] = negative_bits(digits_im);
    rows[0][18] = TREE_CONSTANT;
    rows[1][18] = TREE_CONSTANT;
  end

  // Forward X = rnd(A + B, 1) = (2A + 1 - M) >> 1, which always fits 16
  // bits. The inverse keeps A for its post-adder.
  assign adder_x[2] = {a_re_1[15], a_re_1, 1'b1};
  assign adder_y[2] = ~{multiplicand_re[16], multiplicand_re};
  assign adder_carry_in[2] = 1'b1;
  assign adder_x[3] = {a_im_1[15], a_im_1, 1'b1};
  assign adder_y[3] = ~{multiplicand_im[16], multiplicand_im};
  assign adder_carry_in[3] = 1'b1;

  logic [32:0]        partial_rows [2][4];
  logic signed [15:0] bypass_re_2;
  logic signed [15:0] bypass_im_2;

  for (genvar part = 0; part < 2; part++) begin : g_tree
    logic [32:0] level_1 [13];
    logic [32:0] level_2 [9];
    logic [32:0] level_3 [6];
    logic [32:0] level_4 [4];

    // 19 rows to 13
    for (genvar group = 0; group < 6; group++) begin : g_level_1
      assign level_1[2*group] = csa_sum(rows[part][3*group], rows[part][3*group+1], rows[part][3*group+2]);
      assign level_1[2*group+1] = csa_carry(rows[part][3*group], rows[part][3*group+1], rows[part][3*group+2]);
    end
    assign level_1[12] = rows[part][18];

    // 13 rows to 9
    for (genvar group = 0; group < 4; group++) begin : g_level_2
      assign level_2[2*group] = csa_sum(level_1[3*group], level_1[3*group+1], level_1[3*group+2]);
      assign level_2[2*group+1] = csa_carry(level_1[3*group], level_1[3*group+1], level_1[3*group+2]);
    end
    assign level_2[8] = level_1[12];

    // 9 rows to 6
    for (genvar group = 0; group < 3; group++) begin : g_level_3
      assign level_3[2*group] = csa_sum(level_2[3*group], level_2[3*group+1], level_2[3*group+2]);
      assign level_3[2*group+1] = csa_carry(level_2[3*group], level_2[3*group+1], level_2[3*group+2]);
    end

    // 6 rows to 4
    for (genvar group = 0; group < 2; group++) begin : g_level_4
      assign level_4[2*group] = csa_sum(level_3[3*group], level_3[3*group+1], level_3[3*group+2]);
      assign level_4[2*group+1] = csa_carry(level_3[3*group], level_3[3*group+1], level_3[3*group+2]);
    end

    always_ff @(posedge clk) begin
      partial_rows[part] <= level_4;
    end
  end

  always_ff @(posedge clk) begin
    if (inverse) begin
      bypass_re_2 <= a_re_1;
      bypass_im_2 <= a_im_1;
    end else begin
      bypass_re_2 <= adder_total[2][16:1];
      bypass_im_2 <= adder_total[3][16:1];
    end
  end

  // =========================================================================
  // Stage 3: product sums and post-adder, carry into bit 15
  // =========================================================================
  // With Q the product sum plus 2^14 and K = A * 2^14 (inverse) or 0
  // (forward), upper = K + Q is the forward Y and the inverse X, and
  // lower = K - Q + 2^15 is the inverse Y. rnd(., 15) keeps bits 32 to 15
  // only, so this stage resolves just the carry out of bits 14 to 0 and
  // passes bits 32 to 15 on in carry-save form.

  logic signed [15:0] bypass_re_3;
  logic signed [15:0] bypass_im_3;
  logic [17:0]        upper_sum [2];
  logic [17:0]        upper_carry [2];
  logic               upper_carry_in [2];
  logic [17:0]        lower_sum [2];
  logic [16:0]        lower_carry [2];
  logic               lower_carry_in [2];

  for (genvar part = 0; part < 2; part++) begin : g_sum
    logic [15:0] scaled_source;
    logic [32:0] scaled;
    logic [32:0] level_5 [3];
    logic [32:0] product_sum;
    logic [32:0] product_carry;
    logic [32:0] upper_sum_next;
    logic [32:0] upper_carry_next;
    logic [32:0] lower_sum_next;
    logic [32:0] lower_carry_next;
    logic [15:0] upper_low;
    logic [15:0] lower_low;
    logic [17:0] lower_sum_high;
    logic [17:0] lower_carry_high;

    assign scaled_source = (part == 0) ? bypass_re_2 : bypass_im_2;
    assign scaled = inverse ? {{3{scaled_source[15]}}, scaled_source, 14'd0} : 33'd0;

    // 4 rows to 3, then 3 to 2
    assign level_5[0] = csa_sum(partial_rows[part][0], partial_rows[part][1], partial_rows[part][2]);
    assign level_5[1] = csa_carry(partial_rows[part][0], partial_rows[part][1], partial_rows[part][2]);
    assign level_5[2] = partial_rows[part][3];
    assign product_sum = csa_sum(level_5[0], level_5[1], level_5[2]);
    assign product_carry = csa_carry(level_5[0], level_5[1], level_5[2]);

    // K + Q
    assign upper_sum_next = csa_sum(scaled, product_sum, product_carry);
    assign upper_carry_next = csa_carry(scaled, product_sum, product_carry);
    assign upper_low = {1'b0, upper_sum_next[14:0]} + {1'b0, upper_carry_next[14:0]};

    // K - Q as K + ~sum + ~carry + 2, one unit in the free carry bit 0
    // and one as the carry in.
    assign lower_sum_next = csa_sum(scaled, ~product_sum, ~product_carry);
    assign lower_carry_next = csa_carry(scaled, ~product_sum, ~product_carry) | 33'd1;
    assign lower_low = {1'b0, lower_sum_next[14:0]} + {1'b0, lower_carry_next[14:0]} + 16'd1;

    // 2^15 of the lower sum, added to bits 32 to 15 in carry-save form
    assign lower_sum_high = lower_sum_next[32:15] ^ lower_carry_next[32:15] ^ 18'd1;
    assign lower_carry_high = ((lower_sum_next[32:15] & lower_carry_next[32:15]) | ((lower_sum_next[32:15] | lower_carry_next[32:15]) & 18'd1)) << 1;

    always_ff @(posedge clk) begin
      upper_sum[part] <= upper_sum_next[32:15];
      upper_carry[part] <= upper_carry_next[32:15];
      upper_carry_in[part] <= upper_low[15];
      lower_sum[part] <= lower_sum_high;
      lower_carry[part] <= lower_carry_high[17:1];
      lower_carry_in[part] <= lower_low[15];
    end
  end

  always_ff @(posedge clk) begin
    bypass_re_3 <= bypass_re_2;
    bypass_im_3 <= bypass_im_2;
  end

  // =========================================================================
  // Stage 4: final adders and saturation
  // =========================================================================
  // Forward: X is the bypass, Y the rounded product.
  // Inverse: X = A + t and Y = A - t, rounded and saturated.

  logic [17:0] upper [2];
  logic [17:0] lower [2];

  for (genvar part = 0; part < 2; part++) begin : g_final
    assign adder_x[4+part] = upper_sum[part];
    assign adder_y[4+part] = upper_carry[part];
    assign adder_carry_in[4+part] = upper_carry_in[part];
    assign upper[part] = adder_total[4+part];
    assign adder_x[6+part] = lower_sum[part];
    assign adder_y[6+part] = {lower_carry[part], 1'b0};
    assign adder_carry_in[6+part] = lower_carry_in[part];
    assign lower[part] = adder_total[6+part];
  end

  always_ff @(posedge clk) begin
    if (inverse) begin
      result_x <= {saturate(upper[0]), saturate(upper[1])};
      result_y <= {saturate(lower[0]), saturate(lower[1])};
    end else begin
      result_x <= {bypass_re_3, bypass_im_3};
      result_y <= {saturate(upper[0]), saturate(upper[1])};
    end
  end

endmodule
