// ===========================================================================
// fdc_coef.sv : block scalars of the channel tracker
// ===========================================================================

module fdc_coef (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        blk_start,
    input  logic        blk_pilot,
    input  logic [15:0] cfg_a,
    input  logic [9:0]  cfg_q,

    output logic [15:0] coef_c,
    output logic [9:0]  coef_c2,
    output logic [9:0]  coef_qf,
    output logic        coef_busy
);

    // Four products, one bit per cycle: a^2, c_prev a, c^2 and a^2 Q_prev.
    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        MULTIPLY,
        ROUND,
        STORE,
        FINISH
    } state_t;

    localparam logic [1:0] STEP_A2 = 2'd0;
    localparam logic [1:0] STEP_C  = 2'd1;
    localparam logic [1:0] STEP_C2 = 2'd2;
    localparam logic [1:0] STEP_Q  = 2'd3;

    localparam logic [39:0] SUM_MAX = 40'hff_ffff_ffff;

    state_t      state;
    logic [1:0]  step;
    logic [3:0]  count;

    logic [15:0] c_prev;
    logic [39:0] q_prev;
    logic [15:0] a2;
    logic [15:0] c_next;
    logic [9:0]  c2_next;
    logic [39:0] q_next;

    logic [39:0] multiplicand;
    logic [15:0] multiplier;
    logic [40:0] product_high;
    logic [15:0] product_low;
    logic [40:0] rounded;

    // =======================================================================
    // Operands
    // =======================================================================
    logic [39:0] first_multiplicand;
    logic [15:0] first_multiplier;

    always_comb begin
        case (step)
            STEP_A2: begin
                first_multiplicand = 40'(cfg_a);
                first_multiplier = cfg_a;
            end
            STEP_C: begin
                first_multiplicand = 40'(c_prev);
                first_multiplier = cfg_a;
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
    logic [40:0] partial;

    assign partial = product_high + (multiplier[0] ? 41'(multiplicand) : 41'd0);

    // =======================================================================
    // Conversions
    // =======================================================================
    logic [9:0]  c2_float;
    logic [9:0]  q_float;
    logic [39:0] q_fix;
    logic [40:0] q_sum;

    fdc_fp10_from_fix #(.WIDTH(16), .OFFSET(0)) u_c2_float (
        .value  (rounded[15:0]),
        .result (c2_float)
    );

    fdc_fp10_from_fix #(.WIDTH(40), .OFFSET(-1)) u_q_float (
        .value  (q_next),
        .result (q_float)
    );

    fdc_fp10_qfix u_q_fix (
        .x      (cfg_q),
        .result (q_fix)
    );

    assign q_sum = 41'(q_fix) + rounded;

    // =======================================================================
    // Clock gate
    // =======================================================================
    // Every register of the unit holds while it is idle and no block starts
    logic busy_enable;
    logic clk_busy;

    assign busy_enable = (state != IDLE) | blk_start;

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
            coef_c <= 16'h8000;
            coef_c2 <= 10'h1e0;
            coef_qf <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (blk_start) begin
                        state <= LOAD;
                        step <= STEP_A2;
                    end
                end
                LOAD: begin
                    count <= '0;
                    state <= MULTIPLY;
                end
                MULTIPLY: begin
                    count <= count + 4'd1;
                    if (count == 4'd15) begin
                        state <= ROUND;
                    end
                end
                ROUND: begin
                    state <= STORE;
                end
                STORE: begin
                    step <= step + 2'd1;
                    state <= (step == STEP_Q) ? FINISH : LOAD;
                end
                default: begin
                    coef_c <= c_next;
                    coef_c2 <= c2_next;
                    coef_qf <= q_float;
                    c_prev <= blk_pilot ? 16'h8000 : c_next;
                    q_prev <= blk_pilot ? 40'd0 : q_next;
                    state <= IDLE;
                end
            endcase
        end
    end

    assign coef_busy = (state != IDLE);

    // =======================================================================
    // Datapath
    // =======================================================================
    always_ff @(posedge clk_busy) begin
        case (state)
            LOAD: begin
                multiplicand <= first_multiplicand;
                multiplier <= first_multiplier;
                product_high <= '0;
                product_low <= '0;
            end
            MULTIPLY: begin
                product_high <= partial >> 1;
                product_low <= {partial[0], product_low[15:1]};
                multiplier <= multiplier >> 1;
            end
            default: begin
            end
        endcase
    end

    // rnd(product, 15) of the 56-bit product
    always_ff @(posedge clk_busy) begin
        if (state == ROUND) begin
            rounded <= 41'({product_high[39:0], product_low[15]}) + 41'(product_low[14]);
        end
    end

    always_ff @(posedge clk_busy) begin
        if (state == STORE) begin
            case (step)
                STEP_A2: a2 <= rounded[15:0];
                STEP_C: c_next <= rounded[15:0];
                STEP_C2: c2_next <= c2_float;
                default: q_next <= q_sum[40] ? SUM_MAX : q_sum[39:0];
            endcase
        end
    end

    // =======================================================================
    // Checks
    // =======================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            start_while_busy: assert (!(blk_start && state != IDLE));
        end
    end

endmodule
