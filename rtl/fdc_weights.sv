// ===========================================================================
// fdc_weights.sv : per-bin power sum and reciprocal gain
// ===========================================================================

module fdc_weights (
    input  logic        clk,
    input  logic        rst_n,

    // configuration
    input  logic        cfg_mmse,
    input  logic [9:0]  cfg_noise,

    // lane estimates, branches 0 and 2 then 1 and 3
    input  logic        est_valid,
    input  logic        est_branch,
    input  logic [10:0] est0_i,
    input  logic [10:0] est0_q,
    input  logic [10:0] est1_i,
    input  logic [10:0] est1_q,

    // gain G and shift L, five cycles after branch 0
    output logic        gain_valid,
    output logic [9:0]  gain,
    output logic [4:0]  gain_shift
);

    // =======================================================================
    // Noise term
    // =======================================================================
    logic [16:0] noise_fix;
    logic [16:0] noise;

    fdc_fp10_sint u_noise (
        .x      (cfg_noise),
        .result (noise_fix)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise <= '0;
        end else begin
            noise <= cfg_mmse ? noise_fix : 17'd0;
        end
    end

    // =======================================================================
    // Squares
    // =======================================================================
    logic        square_first;
    logic        square_second;
    logic [20:0] square [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_first <= 1'b0;
            square_second <= 1'b0;
        end else begin
            square_first <= est_valid && !est_branch;
            square_second <= est_valid && est_branch;
        end
    end

    always_ff @(posedge clk) begin
        square[0] <= 21'($signed(est0_i) * $signed(est0_i));
        square[1] <= 21'($signed(est0_q) * $signed(est0_q));
        square[2] <= 21'($signed(est1_i) * $signed(est1_i));
        square[3] <= 21'($signed(est1_q) * $signed(est1_q));
    end

    // =======================================================================
    // Power sum
    // =======================================================================
    // The sum of two branches is held over one cycle and the other two are
    // added to it, with the noise term entering with the first pair. The
    // sum stays below 2^24 (four branches of 2^21 and the noise term).
    logic [23:0] power_next;
    logic        power_ready;
    logic [23:0] power;

    assign power_next = (square_first ? 24'(noise) : power)
                      + 24'(square[0]) + 24'(square[1]) + 24'(square[2]) + 24'(square[3]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_ready <= 1'b0;
        end else begin
            power_ready <= square_second;
        end
    end

    always_ff @(posedge clk) begin
        power <= power_next;
    end

    // =======================================================================
    // Normalization
    // =======================================================================
    logic [4:0]  lead;
    logic [31:0] normalized;

    always_comb begin
        lead = 5'd0;
        for (int i = 0; i < 24; i++) begin
            if (power[i]) begin
                lead = 5'(i);
            end
        end
    end

    assign normalized = {power, 8'd0} << (5'd23 - lead);

    logic       mantissa_ready;
    logic       mantissa_zero;
    logic [7:0] mantissa;
    logic [4:0] mantissa_lead;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mantissa_ready <= 1'b0;
        end else begin
            mantissa_ready <= power_ready;
        end
    end

    always_ff @(posedge clk) begin
        mantissa_zero <= (power == 24'd0);
        mantissa <= normalized[30:23];
        mantissa_lead <= lead;
    end

    // =======================================================================
    // Reciprocal
    // =======================================================================
    logic [9:0] table_gain;

    fdc_weights_gtab u_table (
        .index (mantissa),
        .gain  (table_gain)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_valid <= 1'b0;
        end else begin
            gain_valid <= mantissa_ready;
        end
    end

    // A zero sum gives a zero gain, and with it a zero combined bin.
    always_ff @(posedge clk) begin
        gain <= mantissa_zero ? 10'd0 : table_gain;
        gain_shift <= mantissa_lead;
    end

endmodule
