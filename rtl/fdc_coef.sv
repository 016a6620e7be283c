// ===========================================================================
// fdc_coef.sv : block scalars of the channel tracker
// ===========================================================================

module fdc_coef (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        blk_start,
    input  logic        blk_drop,
    input  logic        blk_pilot,
    input  logic [15:0] cfg_a,
    input  logic [9:0]  cfg_q,

    output logic [15:0] coef_c,
    output logic [9:0]  coef_c2,
    output logic [9:0]  coef_qf,
    output logic        coef_busy
);

    // Four products, one bit per cycle: a^2, c_prev a, c^2 and a^2 Q_prev.
    typedef enum logic [3:0] {
        IDLE,
        LOAD,
        MULTIPLY,
        RESOLVE,
        STORE,
        SUM,
        LIMIT,
        NORMALIZE,
        FINISH
    } state_t;

    localparam logic [1:0] STEP_A2 = 2'd0;
    localparam logic [1:0] STEP_C  = 2'd1;
    localparam logic [1:0] STEP_C2 = 2'd2;
    localparam logic [1:0] STEP_Q  = 2'd3;

    localparam logic [39:0] SUM_MAX = 40'hff_ffff_ffff;
    localparam int          DIGIT   = 7;

    state_t      state;
    logic [1:0]  step;
    logic [3:0]  count;

    logic [15:0] c_prev;
    logic [39:0] q_prev;
    logic [15:0] block_a;
    logic [9:0]  block_q;
    logic        dropped;
    logic [15:0] a2;
    logic [15:0] c_next;
    logic [9:0]  c2_next;
    logic [39:0] q_next;

    logic [39:0] multiplicand;
    logic [15:0] multiplier;
    logic [41:0] product_sum;
    logic [41:0] product_carry;
    logic [15:0] product_low;
    logic        digit_carry;
    logic [39:0] q_window;
    logic [5:0]  q_shift;

    // =======================================================================
    // Operands
    // =======================================================================
    logic [39:0] first_multiplicand;
    logic [15:0] first_multiplier;

    always_comb begin
        case (step)
            STEP_A2: begin
                first_multiplicand = 40'(block_a);
                first_multiplier = block_a;
            end
            STEP_C: begin
                first_multiplicand = 40'(c_prev);
                first_multiplier = block_a;
            end
            STEP_C2: begin
                first_multiplicand = 40'(c_next);
                first_multiplier = c_next;
            end
            default: begin
                first_multiplicand = q_prev;
                first_multiplier = a2;
            end
        endcase
    end

    // =======================================================================
    // Shift-and-add step
    // =======================================================================
    // The product is kept as a sum word and a carry word, so a step has no
    // carry chain. The bit shifted out is exact because the carry word has
    // no bit 0. The sum word starts at 2^14, which makes the product's top
    // bits rnd(product, 15) with no rounding adder.
    logic [41:0] addend;
    logic [41:0] step_sum;
    logic [41:0] step_carry;

    assign addend     = multiplier[0] ? 42'(multiplicand) : 42'd0;
    assign step_sum   = product_sum ^ product_carry ^ addend;
    assign step_carry = (product_sum & product_carry) | (product_sum & addend) | (product_carry & addend);

    // =======================================================================
    // Digit adder
    // =======================================================================
    // The two words are added 7 bits per cycle in six cycles. Each digit
    // enters the sum word from the top while both words shift down.
    logic [DIGIT:0] digit;
    logic [15:0]    rounded;

    assign digit   = {1'b0, product_sum[DIGIT-1:0]} + {1'b0, product_carry[DIGIT-1:0]} +
                     (DIGIT + 1)'(digit_carry);
    assign rounded = {product_sum[14:0], product_low[15]};

    // =======================================================================
    // Conversions
    // =======================================================================
    logic [9:0]  c2_float;
    logic [39:0] q_fix;
    logic [39:0] q_limited;

    fdc_fp10_from_fix #(.WIDTH(16), .OFFSET(0)) u_c2_float (
        .value  (rounded),
        .result (c2_float)
    );

    fdc_fp10_qfix u_q_fix (
        .x      (block_q),
        .result (q_fix)
    );

    assign q_limited = product_sum[40] ? SUM_MAX : product_sum[39:0];

    // The float of Q repeats the rounding of fdc_fp10_from_fix on a window
    // that NORMALIZE has shifted until its top bit is set, one bit per
    // cycle. The leading one of Q is then at bit 39 - q_shift, and the
    // exponent offset of a block sum is -1.
    logic [6:0]        q_mantissa;
    logic signed [7:0] q_exponent;
    logic [9:0]        q_float;

    assign q_mantissa = {1'b0, q_window[39:34]} + {6'd0, q_window[33]};
    assign q_exponent = 8'sd38 - $signed({2'd0, q_shift}) + $signed({7'd0, q_mantissa[6]});

    always_comb begin
        if (!q_window[39] || q_exponent <= 8'sd0) begin
            q_float = 10'd0;
        end else if (q_exponent >= 8'sd32) begin
            q_float = 10'h3ff;
        end else begin
            q_float = {q_exponent[4:0], q_mantissa[4:0]};
        end
    end

    // =======================================================================
    // Clock gate
    // =======================================================================
    // Every register of the unit holds while it is idle and no block starts
    logic busy_enable;
    logic clk_busy;

    assign busy_enable = (state != IDLE) | blk_start | blk_drop;

    fdc_cg u_cg_busy (
        .clk         (clk),
        .enable      (busy_enable),
        .test_enable (scan_en),
        .clk_gated   (clk_busy)
    );

    // =======================================================================
    // Sequence
    // =======================================================================
    always_ff @(posedge clk_busy or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= STEP_A2;
            count <= '0;
            c_prev <= 16'h8000;
            q_prev <= '0;
            dropped <= 1'b0;
            coef_c <= 16'h8000;
            coef_c2 <= 10'h1e0;
            coef_qf <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (blk_start || blk_drop) begin
                        state <= LOAD;
                        step <= STEP_A2;
                        dropped <= blk_drop;
                    end
                end
                LOAD: begin
                    count <= '0;
                    state <= MULTIPLY;
                end
                MULTIPLY: begin
                    count <= count + 4'd1;
                    if (count == 4'd15) begin
                        count <= '0;
                        state <= RESOLVE;
                    end
                end
                RESOLVE: begin
                    count <= count + 4'd1;
                    if (count == 4'd5) begin
                        count <= '0;
                        state <= STORE;
                    end
                end
                STORE: begin
                    step <= step + 2'd1;
                    state <= (step == STEP_Q) ? SUM : LOAD;
                end
                SUM: begin
                    count <= count + 4'd1;
                    if (count == 4'd5) begin
                        count <= '0;
                        state <= LIMIT;
                    end
                end
                LIMIT: begin
                    state <= NORMALIZE;
                end
                NORMALIZE: begin
                    if (q_window[39] || q_shift == 6'd39) begin
                        state <= FINISH;
                    end
                end
                // A dropped block advances c_prev and Q_prev like any block
                // without an update and leaves the scalars of the block in
                // process alone
                default: begin
                    if (!dropped) begin
                        coef_c <= c_next;
                        coef_c2 <= c2_next;
                        coef_qf <= q_float;
                    end
                    c_prev <= (blk_pilot && !dropped) ? 16'h8000 : c_next;
                    q_prev <= (blk_pilot && !dropped) ? 40'd0 : q_next;
                    state <= IDLE;
                end
            endcase
        end
    end

    assign coef_busy = (state != IDLE);

    // =======================================================================
    // Datapath
    // =======================================================================
    // The settings that take effect at the start are held for the whole
    // computation, since a packet may complete during it
    always_ff @(posedge clk_busy) begin
        if (state == IDLE) begin
            block_a <= cfg_a;
            block_q <= cfg_q;
        end
    end

    always_ff @(posedge clk_busy) begin
        case (state)
            LOAD: begin
                multiplicand <= first_multiplicand;
                multiplier <= first_multiplier;
                product_sum <= 42'h4000;
                product_carry <= '0;
                product_low <= '0;
                digit_carry <= 1'b0;
            end
            MULTIPLY: begin
                product_sum <= step_sum >> 1;
                product_carry <= step_carry;
                product_low <= {step_sum[0], product_low[15:1]};
                multiplier <= multiplier >> 1;
            end
            RESOLVE, SUM: begin
                product_sum <= {digit[DIGIT-1:0], product_sum[41:DIGIT]};
                product_carry <= product_carry >> DIGIT;
                digit_carry <= digit[DIGIT];
            end
            // Q = min(2^40 - 1, qfix(q) + rnd(a2 Q_prev, 15)) takes the
            // same digit adder
            STORE: begin
                product_sum <= {1'b0, product_sum[39:0], product_low[15]};
                product_carry <= 42'(q_fix);
                digit_carry <= 1'b0;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk_busy) begin
        if (state == STORE) begin
            case (step)
                STEP_A2: a2 <= rounded;
                STEP_C: c_next <= rounded;
                STEP_C2: c2_next <= c2_float;
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk_busy) begin
        if (state == LIMIT) begin
            q_next <= q_limited;
            q_window <= q_limited;
            q_shift <= '0;
        end
        if (state == NORMALIZE && !q_window[39] && q_shift != 6'd39) begin
            q_window <= q_window << 1;
            q_shift <= q_shift + 6'd1;
        end
    end

    // =======================================================================
    // Checks
    // =======================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            start_while_busy: assert (!((blk_start || blk_drop) && state != IDLE));
        end
    end

endmodule
