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
    // Stage 1: initial state, c^2 P, c h first half
    // =======================================================================
    logic signed [10:0] state_i;
    logic signed [10:0] state_q;
    logic [9:0]         state_p;
    logic [9:0]         scaled_p;

    assign state_i = state_init ? 11'sd0 : $signed(ts_rd_data[31:21]);
    assign state_q = state_init ? 11'sd0 : $signed(ts_rd_data[20:10]);
    assign state_p = state_init ? cfg_p0 : ts_rd_data[9:0];

    fdc_fp10_mul u_scale (
        .x      (coef_c2),
        .y      (state_p),
        .result (scaled_p)
    );

    // c h as two 11 x 8 products, one per byte of c
    logic [9:0]         s1_p;
    logic signed [19:0] s1_i_low;
    logic signed [19:0] s1_i_high;
    logic signed [19:0] s1_q_low;
    logic signed [19:0] s1_q_high;

    always_ff @(posedge clk) begin
        s1_p <= scaled_p;
        s1_i_low <= state_i * $signed({1'b0, coef_c[7:0]});
        s1_i_high <= state_i * $signed({1'b0, coef_c[15:8]});
        s1_q_low <= state_q * $signed({1'b0, coef_c[7:0]});
        s1_q_high <= state_q * $signed({1'b0, coef_c[15:8]});
    end

    // =======================================================================
    // Stage 2: P' and h'
    // =======================================================================
    logic [9:0]         predicted_p;
    logic signed [28:0] product_i;
    logic signed [28:0] product_q;

    fdc_fp10_add u_predict (
        .x      (s1_p),
        .y      (coef_qf),
        .result (predicted_p)
    );

    assign product_i = (29'(s1_i_high) <<< 8) + 29'(s1_i_low) + 29'sd16384;
    assign product_q = (29'(s1_q_high) <<< 8) + 29'(s1_q_low) + 29'sd16384;

    logic [9:0]         s2_p;
    logic signed [10:0] s2_i;
    logic signed [10:0] s2_q;

    always_ff @(posedge clk) begin
        s2_p <= predicted_p;
        s2_i <= product_i[25:15];
        s2_q <= product_q[25:15];
    end

    // =======================================================================
    // Stage 3: P' + r and the innovation
    // =======================================================================
    logic [9:0] innovation_p;

    fdc_fp10_add u_innovation (
        .x      (s2_p),
        .y      (cfg_r),
        .result (innovation_p)
    );

    logic [9:0]         s3_p;
    logic [9:0]         s3_s;
    logic signed [10:0] s3_i;
    logic signed [10:0] s3_q;
    logic signed [14:0] s3_error_i;
    logic signed [14:0] s3_error_q;

    always_ff @(posedge clk) begin
        s3_p <= s2_p;
        s3_s <= innovation_p;
        s3_i <= s2_i;
        s3_q <= s2_q;
        s3_error_i <= $signed(obs_i) - 15'(s2_i);
        s3_error_q <= $signed(obs_q) - 15'(s2_q);
    end

    // =======================================================================
    // Stage 4: reciprocal and the product of K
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
        s4_error_i <= s3_error_i;
        s4_error_q <= s3_error_q;
    end

    // =======================================================================
    // Stage 5: K and its fixed-point form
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

    logic [9:0]         s5_gain;
    logic [5:0]         s5_mantissa;
    logic [3:0]         s5_shift;
    logic signed [10:0] s5_i;
    logic signed [10:0] s5_q;
    logic signed [14:0] s5_error_i;
    logic signed [14:0] s5_error_q;

    always_ff @(posedge clk) begin
        s5_gain <= gain;
        s5_mantissa <= gain_mantissa;
        s5_shift <= gain_shift;
        s5_i <= s4_i;
        s5_q <= s4_q;
        s5_error_i <= s4_error_i;
        s5_error_q <= s4_error_q;
    end

    // =======================================================================
    // Stage 6: K r and the mantissa products of K e
    // =======================================================================
    logic [9:0] updated_p;

    fdc_fp10_mul u_update_p (
        .x      (s5_gain),
        .y      (cfg_r),
        .result (updated_p)
    );

    logic [9:0]         s6_p;
    logic [3:0]         s6_shift;
    logic signed [10:0] s6_i;
    logic signed [10:0] s6_q;
    logic signed [20:0] s6_step_i;
    logic signed [20:0] s6_step_q;

    always_ff @(posedge clk) begin
        s6_p <= updated_p;
        s6_shift <= s5_shift;
        s6_i <= s5_i;
        s6_q <= s5_q;
        s6_step_i <= s5_error_i * $signed({1'b0, s5_mantissa});
        s6_step_q <= s5_error_q * $signed({1'b0, s5_mantissa});
    end

    // =======================================================================
    // Stage 7: update of h
    // =======================================================================
    // h' + rnd(Kf e, 15) is one sum: h' enters above bit 15 together with
    // the rounding constant, so no carry is lost between the two.
    logic signed [31:0] sum_i;
    logic signed [31:0] sum_q;
    logic signed [16:0] updated_i;
    logic signed [16:0] updated_q;
    logic signed [10:0] next_i;
    logic signed [10:0] next_q;

    assign sum_i = (32'(s6_step_i) <<< s6_shift) + {{6{s6_i[10]}}, s6_i, 15'h4000};
    assign sum_q = (32'(s6_step_q) <<< s6_shift) + {{6{s6_q[10]}}, s6_q, 15'h4000};
    assign updated_i = sum_i[31:15];
    assign updated_q = sum_q[31:15];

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

endmodule
