// ===========================================================================
// fdc_tracker.sv : Kalman predict and pilot update, one lane
// ===========================================================================

module fdc_tracker (
    input  logic        clk,
    input  logic        rst_n,

    // issue from the combiner sequence
    input  logic        issue_valid,
    input  logic        issue_branch,
    input  logic [7:0]  issue_bin,
    input  logic        pilot,
    input  logic        state_init,

    // block scalars and configuration
    input  logic [15:0] coef_c,
    input  logic [9:0]  coef_c2,
    input  logic [9:0]  coef_qf,
    input  logic [9:0]  cfg_r,
    input  logic [9:0]  cfg_p0,

    // pilot observation, four cycles after the issue
    input  logic [14:0] obs_i,
    input  logic [14:0] obs_q,

    // state macro
    output logic        ts_rd_en,
    output logic [8:0]  ts_rd_addr,
    input  logic [31:0] ts_rd_data,
    output logic        ts_wr_en,
    output logic [8:0]  ts_wr_addr,
    output logic [31:0] ts_wr_data,

    // estimate for the weights, nine cycles after the issue
    output logic        est_valid,
    output logic        est_branch,
    output logic [10:0] est_i,
    output logic [10:0] est_q
);

    localparam int STAGES = 9;

    // =======================================================================
    // Read request and tags
    // =======================================================================
    // The lane follows the issue, so the read address comes straight from
    // the combiner's sequence registers.
    assign ts_rd_en = issue_valid;
    assign ts_rd_addr = {issue_branch, issue_bin};

    logic [STAGES-1:0] tag_valid;
    logic [8:0]        tag_addr [STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[STAGES-2:0], issue_valid};
        end
    end

    always_ff @(posedge clk) begin
        tag_addr[0] <= ts_rd_addr;
        for (int i = 1; i < STAGES; i++) begin
            tag_addr[i] <= tag_addr[i-1];
        end
    end

    // =======================================================================
    // Sums
    // =======================================================================
    // Synthesis maps a plain sum to a ripple of full adders wherever its own
    // estimate allows, which the placed lane then misses at 10 ns. The sums
    // of the lane are therefore written as carry-save rows and a Kogge-Stone
    // carry tree.
    function automatic logic [26:0] tree_sum(
        input logic [26:0] x,
        input logic [26:0] y
    );
        logic [26:0] carry_generate;
        logic [26:0] carry_propagate;
        carry_generate = x & y;
        carry_propagate = x ^ y;
        for (int span = 1; span < 27; span = span * 2) begin
            for (int i = 26; i >= span; i--) begin
                carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-span]);
                carry_propagate[i] = carry_propagate[i] & carry_propagate[i-span];
            end
        end
        tree_sum = x ^ y ^ {carry_generate[25:0], 1'b0};
    endfunction

    function automatic logic [53:0] compress(
        input logic [26:0] x,
        input logic [26:0] y,
        input logic [26:0] z
    );
        compress = {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
    endfunction

    function automatic logic [26:0] tree_sum3(
        input logic [26:0] x,
        input logic [26:0] y,
        input logic [26:0] z
    );
        logic [53:0] rows;
        rows = compress(x, y, z);
        tree_sum3 = tree_sum(rows[53:27], rows[26:0]);
    endfunction

    // state times one byte of c, eight rows reduced to two
    function automatic logic [19:0] byte_product(
        input logic signed [10:0] state,
        input logic [7:0]         factor
    );
        logic [26:0] row [8];
        logic [53:0] first_a;
        logic [53:0] first_b;
        logic [53:0] second_a;
        logic [53:0] second_b;
        logic [53:0] third;
        logic [53:0] fourth;
        for (int k = 0; k < 8; k++) begin
            row[k] = factor[k] ? (27'(state) << k) : 27'd0;
        end
        first_a = compress(row[0], row[1], row[2]);
        first_b = compress(row[3], row[4], row[5]);
        second_a = compress(first_a[53:27], first_a[26:0], first_b[53:27]);
        second_b = compress(first_b[26:0], row[6], row[7]);
        third = compress(second_a[53:27], second_a[26:0], second_b[53:27]);
        fourth = compress(third[53:27], third[26:0], second_b[26:0]);
        byte_product = 20'(tree_sum(fourth[53:27], fourth[26:0]));
    endfunction

    // =======================================================================
    // Pass constants
    // =======================================================================
    // The block scalars, the configuration and state_init stay unchanged from
    // before the first issue of a pass until after its last write-back, so
    // the lane times them from local copies. The copies of state_init and r
    // are duplicated for fanout.
    (* keep *) logic init_i;
    (* keep *) logic init_q;
    (* keep *) logic init_p;
    logic [15:0] pass_c;
    logic [9:0]  pass_c2;
    logic [9:0]  pass_qf;
    (* keep *) logic [9:0] pass_r_sum;
    (* keep *) logic [9:0] pass_r_update;
    logic [9:0]  pass_p0;

    always_ff @(posedge clk) begin
        init_i <= state_init;
        init_q <= state_init;
        init_p <= state_init;
        pass_c <= coef_c;
        pass_c2 <= coef_c2;
        pass_qf <= coef_qf;
        pass_r_sum <= cfg_r;
        pass_r_update <= cfg_r;
        pass_p0 <= cfg_p0;
    end

    // =======================================================================
    // Stage 1: initial state, c^2 P, c h first half
    // =======================================================================
    logic signed [10:0] state_i;
    logic signed [10:0] state_q;
    logic [9:0]         state_p;
    logic [9:0]         scaled_p;

    assign state_i = init_i ? 11'sd0 : $signed(ts_rd_data[31:21]);
    assign state_q = init_q ? 11'sd0 : $signed(ts_rd_data[20:10]);
    assign state_p = init_p ? pass_p0 : ts_rd_data[9:0];

    fdc_fp10_mul u_scale (
        .x      (pass_c2),
        .y      (state_p),
        .result (scaled_p)
    );

    // c h as two 11 x 8 products, one per byte of c
    logic signed [19:0] low_i;
    logic signed [19:0] high_i;
    logic signed [19:0] low_q;
    logic signed [19:0] high_q;

    assign low_i = byte_product(state_i, pass_c[7:0]);
    assign high_i = byte_product(state_i, pass_c[15:8]);
    assign low_q = byte_product(state_q, pass_c[7:0]);
    assign high_q = byte_product(state_q, pass_c[15:8]);

    // Bits 7:0 of the low product and 19:18 of the high one never reach h'
    logic [9:0]  s1_p;
    logic [11:0] s1_i_low;
    logic [17:0] s1_i_high;
    logic [11:0] s1_q_low;
    logic [17:0] s1_q_high;

    always_ff @(posedge clk) begin
        s1_p <= scaled_p;
        s1_i_low <= low_i[19:8];
        s1_i_high <= high_i[17:0];
        s1_q_low <= low_q[19:8];
        s1_q_high <= high_q[17:0];
    end

    // =======================================================================
    // Stage 2: P' and the rounding carry of h'
    // =======================================================================
    // h' is bits 25:15 of (high << 8) + low + 2^14. Low bits 7:0 carry
    // nothing, so the sum splits at bit 15: the carry out of bits 14:8 is
    // formed here (0 to 2) and the 11 bits above it in stage 3.
    logic [9:0] predicted_p;
    logic [8:0] rounding_i;
    logic [8:0] rounding_q;

    fdc_fp10_add u_predict (
        .x      (s1_p),
        .y      (pass_qf),
        .result (predicted_p)
    );

    assign rounding_i = {2'b00, s1_i_high[6:0]} + {2'b00, s1_i_low[6:0]} + 9'd64;
    assign rounding_q = {2'b00, s1_q_high[6:0]} + {2'b00, s1_q_low[6:0]} + 9'd64;

    logic [9:0]  s2_p;
    logic [10:0] s2_i_high;
    logic [4:0]  s2_i_low;
    logic [1:0]  s2_i_carry;
    logic [10:0] s2_q_high;
    logic [4:0]  s2_q_low;
    logic [1:0]  s2_q_carry;

    always_ff @(posedge clk) begin
        s2_p <= predicted_p;
        s2_i_high <= s1_i_high[17:7];
        s2_i_low <= s1_i_low[11:7];
        s2_i_carry <= rounding_i[8:7];
        s2_q_high <= s1_q_high[17:7];
        s2_q_low <= s1_q_low[11:7];
        s2_q_carry <= rounding_q[8:7];
    end

    // =======================================================================
    // Stage 3: P' + r, h' and the observation
    // =======================================================================
    logic [9:0]  innovation_p;
    logic [26:0] predicted_i;
    logic [26:0] predicted_q;

    fdc_fp10_add u_innovation (
        .x      (s2_p),
        .y      (pass_r_sum),
        .result (innovation_p)
    );

    assign predicted_i = tree_sum3({16'd0, s2_i_high}, {{22{s2_i_low[4]}}, s2_i_low}, {25'd0, s2_i_carry});
    assign predicted_q = tree_sum3({16'd0, s2_q_high}, {{22{s2_q_low[4]}}, s2_q_low}, {25'd0, s2_q_carry});

    // The observation is valid in this cycle only
    logic [9:0]         s3_p;
    logic [9:0]         s3_s;
    logic signed [10:0] s3_i;
    logic signed [10:0] s3_q;
    logic signed [14:0] s3_obs_i;
    logic signed [14:0] s3_obs_q;

    always_ff @(posedge clk) begin
        s3_p <= s2_p;
        s3_s <= innovation_p;
        s3_i <= $signed(predicted_i[10:0]);
        s3_q <= $signed(predicted_q[10:0]);
        s3_obs_i <= $signed(obs_i);
        s3_obs_q <= $signed(obs_q);
    end

    // =======================================================================
    // Stage 4: reciprocal, the product of K and the innovation
    // =======================================================================
    logic signed [6:0] reciprocal_exponent;
    logic [4:0]        reciprocal_fraction;
    logic              gain_zero;
    logic signed [6:0] gain_exponent;
    logic [11:0]       gain_product;

    fdc_fp10_recip u_recip (
        .x        (s3_s),
        .exponent (reciprocal_exponent),
        .fraction (reciprocal_fraction)
    );

    assign gain_zero     = (s3_p[9:5] == 5'd0);
    assign gain_exponent = $signed({2'b00, s3_p[9:5]}) + reciprocal_exponent - 7'sd15;
    assign gain_product  = {6'd0, 1'b1, s3_p[4:0]} * {6'd0, 1'b1, reciprocal_fraction};

    logic               s4_zero;
    logic signed [6:0]  s4_exponent;
    logic [11:0]        s4_product;
    logic signed [10:0] s4_i;
    logic signed [10:0] s4_q;
    logic signed [14:0] s4_error_i;
    logic signed [14:0] s4_error_q;

    always_ff @(posedge clk) begin
        s4_zero <= gain_zero;
        s4_exponent <= gain_exponent;
        s4_product <= gain_product;
        s4_i <= s3_i;
        s4_q <= s3_q;
        s4_error_i <= 15'(tree_sum3(27'(s3_obs_i), ~27'(s3_i), 27'd1));
        s4_error_q <= 15'(tree_sum3(27'(s3_obs_q), ~27'(s3_q), 27'd1));
    end

    // =======================================================================
    // Stage 5: K, its fixed-point form and 3 e
    // =======================================================================
    logic [9:0] gain;
    logic [5:0] gain_mantissa;
    logic [3:0] gain_shift;

    fdc_fp10_mulr u_gain_round (
        .zero     (s4_zero),
        .exponent (s4_exponent),
        .product  (s4_product),
        .result   (gain)
    );

    fdc_fp10_tofix u_gain_fix (
        .x        (gain),
        .mantissa (gain_mantissa),
        .shift    (gain_shift)
    );

    // The mantissa and shift are duplicated per component for fanout
    logic [9:0]             s5_gain;
    (* keep *) logic [5:0]  s5_mantissa_i;
    (* keep *) logic [5:0]  s5_mantissa_q;
    (* keep *) logic [3:0]  s5_shift_i;
    (* keep *) logic [3:0]  s5_shift_q;
    logic signed [10:0]     s5_i;
    logic signed [10:0]     s5_q;
    logic signed [14:0]     s5_error_i;
    logic signed [14:0]     s5_error_q;
    logic signed [16:0]     s5_triple_i;
    logic signed [16:0]     s5_triple_q;

    always_ff @(posedge clk) begin
        s5_gain <= gain;
        s5_mantissa_i <= gain_mantissa;
        s5_mantissa_q <= gain_mantissa;
        s5_shift_i <= gain_shift;
        s5_shift_q <= gain_shift;
        s5_i <= s4_i;
        s5_q <= s4_q;
        s5_error_i <= s4_error_i;
        s5_error_q <= s4_error_q;
        s5_triple_i <= 17'(tree_sum(27'(s4_error_i) << 1, 27'(s4_error_i)));
        s5_triple_q <= 17'(tree_sum(27'(s4_error_q) << 1, 27'(s4_error_q)));
    end

    // =======================================================================
    // Stage 6: K r and the scaled sum of h' and Kf e
    // =======================================================================
    // The update h' + rnd(Kf e, 15) with Kf = m << s is formed as
    // v = m e + (2 h' + 1) 2^(14-s), and stage 7 takes v >> (15 - s). Both
    // are exact for s <= 10, and m e is the sum of three radix-4 digits of
    // m times e, 2 e or 3 e.
    function automatic logic signed [16:0] digit_product(
        input logic [1:0]         digit,
        input logic signed [14:0] error,
        input logic signed [16:0] triple
    );
        case (digit)
            2'd0:    digit_product = 17'sd0;
            2'd1:    digit_product = 17'(error);
            2'd2:    digit_product = 17'(error) <<< 1;
            default: digit_product = triple;
        endcase
    endfunction

    logic [9:0]         updated_p;
    logic signed [25:0] estimate_term_i;
    logic signed [25:0] estimate_term_q;
    logic signed [26:0] value_i;
    logic signed [26:0] value_q;

    fdc_fp10_mul u_update_p (
        .x      (s5_gain),
        .y      (pass_r_update),
        .result (updated_p)
    );

    assign estimate_term_i = $signed({s5_i, 1'b1, 14'd0}) >>> s5_shift_i;
    assign estimate_term_q = $signed({s5_q, 1'b1, 14'd0}) >>> s5_shift_q;

    assign value_i = 27'(digit_product(s5_mantissa_i[1:0], s5_error_i, s5_triple_i))
                   + (27'(digit_product(s5_mantissa_i[3:2], s5_error_i, s5_triple_i)) <<< 2)
                   + (27'(digit_product(s5_mantissa_i[5:4], s5_error_i, s5_triple_i)) <<< 4)
                   + 27'(estimate_term_i);
    assign value_q = 27'(digit_product(s5_mantissa_q[1:0], s5_error_q, s5_triple_q))
                   + (27'(digit_product(s5_mantissa_q[3:2], s5_error_q, s5_triple_q)) <<< 2)
                   + (27'(digit_product(s5_mantissa_q[5:4], s5_error_q, s5_triple_q)) <<< 4)
                   + 27'(estimate_term_q);

    logic [9:0]             s6_p;
    (* keep *) logic [3:0]  s6_shift_i;
    (* keep *) logic [3:0]  s6_shift_q;
    logic signed [10:0]     s6_i;
    logic signed [10:0]     s6_q;
    logic signed [26:0]     s6_value_i;
    logic signed [26:0]     s6_value_q;

    always_ff @(posedge clk) begin
        s6_p <= updated_p;
        s6_shift_i <= s5_shift_i;
        s6_shift_q <= s5_shift_q;
        s6_i <= s5_i;
        s6_q <= s5_q;
        s6_value_i <= value_i;
        s6_value_q <= value_q;
    end

    // =======================================================================
    // Stage 7: update of h
    // =======================================================================
    logic signed [37:0] scaled_i;
    logic signed [37:0] scaled_q;
    logic signed [16:0] updated_i;
    logic signed [16:0] updated_q;
    logic signed [10:0] next_i;
    logic signed [10:0] next_q;

    assign scaled_i = 38'(s6_value_i) <<< s6_shift_i;
    assign scaled_q = 38'(s6_value_q) <<< s6_shift_q;
    assign updated_i = scaled_i[31:15];
    assign updated_q = scaled_q[31:15];

    always_comb begin
        if (updated_i > 17'sd1023) begin
            next_i = 11'sd1023;
        end else if (updated_i < -17'sd1024) begin
            next_i = -11'sd1024;
        end else begin
            next_i = updated_i[10:0];
        end

        if (updated_q > 17'sd1023) begin
            next_q = 11'sd1023;
        end else if (updated_q < -17'sd1024) begin
            next_q = -11'sd1024;
        end else begin
            next_q = updated_q[10:0];
        end
    end

    always_ff @(posedge clk) begin
        est_i <= pilot ? next_i : s6_i;
        est_q <= pilot ? next_q : s6_q;
        ts_wr_addr <= tag_addr[STAGES-2];
        ts_wr_data <= {next_i, next_q, s6_p};
    end

    // =======================================================================
    // Write request and estimate valid
    // =======================================================================
    assign est_valid = tag_valid[STAGES-1];
    assign est_branch = tag_addr[STAGES-1][8];
    assign ts_wr_en = tag_valid[STAGES-1] && pilot;

    // =======================================================================
    // Checks
    // =======================================================================
    // The macro latches the read address at the end of the issue cycle and
    // writes at the end of the cycle after the write request. A separate
    // record of the reads holds the write to the budget of 10 cycles.
    localparam int LOOP_BUDGET = 10;

    logic [LOOP_BUDGET-2:0] loop_read_en;
    logic [8:0]             loop_read_addr [LOOP_BUDGET-1];
    logic                   last_wr_en;
    logic [8:0]             last_wr_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_read_en <= '0;
            last_wr_en <= 1'b0;
        end else begin
            loop_read_en <= {loop_read_en[LOOP_BUDGET-3:0], ts_rd_en && pilot};
            last_wr_en <= ts_wr_en;
        end
    end

    always_ff @(posedge clk) begin
        loop_read_addr[0] <= ts_rd_addr;
        for (int i = 1; i < LOOP_BUDGET - 1; i++) begin
            loop_read_addr[i] <= loop_read_addr[i-1];
        end
        last_wr_addr <= ts_wr_addr;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            state_loop: assert (loop_read_en[LOOP_BUDGET-2] == ts_wr_en
                                && (!ts_wr_en || loop_read_addr[LOOP_BUDGET-2] == ts_wr_addr));
            read_with_write: assert (!(ts_rd_en && ts_wr_en && ts_rd_addr == ts_wr_addr));
            read_after_write: assert (!(ts_rd_en && last_wr_en && ts_rd_addr == last_wr_addr));
        end
    end

    // Pass constants against their sources while a bin is in the lane
    pass_constants: assert property (@(posedge clk) disable iff (!rst_n)
        (issue_valid || tag_valid != '0) |->
            (init_i == state_init && init_q == state_init && init_p == state_init
             && pass_c == coef_c && pass_c2 == coef_c2 && pass_qf == coef_qf
             && pass_r_sum == cfg_r && pass_r_update == cfg_r && pass_p0 == cfg_p0));

endmodule
