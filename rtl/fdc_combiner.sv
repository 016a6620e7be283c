// ===========================================================================
// fdc_combiner.sv : combine phase sequence, weighting and write-back
// ===========================================================================

module fdc_combiner (
    input  logic         clk,
    input  logic         rst_n,

    // phase handshake
    input  logic         comb_start,
    input  logic         blk_pilot,
    input  logic         bank_half,
    output logic         comb_done,

    // bank requests
    output logic [3:0]   cb_rd_en,
    output logic [35:0]  cb_rd_addr,
    input  logic [127:0] bank_rd_data,
    output logic [3:0]   cb_wr_en,
    output logic [35:0]  cb_wr_addr,
    output logic [127:0] cb_wr_data,

    // tracker lanes
    output logic         trk_issue_valid,
    output logic         trk_issue_branch,
    output logic [7:0]   trk_issue_bin,
    output logic         trk_pilot,
    output logic         trk_state_init,
    output logic [14:0]  trk0_obs_i,
    output logic [14:0]  trk0_obs_q,
    output logic [14:0]  trk1_obs_i,
    output logic [14:0]  trk1_obs_q,
    input  logic         est_valid,
    input  logic         est_branch,
    input  logic [10:0]  est0_i,
    input  logic [10:0]  est0_q,
    input  logic [10:0]  est1_i,
    input  logic [10:0]  est1_q,

    // weights
    input  logic         gain_valid,
    input  logic [9:0]   gain,
    input  logic [4:0]   gain_shift
);

    // Stage offsets, in cycles after a bin's bank read request. The tracker
    // returns the estimate of the first branch pair 9 cycles after its state
    // read, which is issued with the bank read, and the weights return the
    // gain 5 cycles after that.
    localparam int DATA       = 2;
    localparam int OBSERVE    = 3;
    localparam int DELAY_1    = 4;
    localparam int DELAY_2    = 6;
    localparam int DELAY_3    = 8;
    localparam int ESTIMATE   = 9;
    localparam int ACCUMULATE = 11;
    localparam int TOTAL      = 13;
    localparam int GAIN       = 14;
    localparam int WRITE      = 17;
    localparam int BEATS      = 18;

    // =======================================================================
    // Phase state
    // =======================================================================
    logic       starting;
    logic       phase_pilot;
    logic       phase_half;
    logic       state_init;
    logic       issue_valid;
    logic [8:0] issue_count;
    logic       issue_valid_next;
    logic [8:0] issue_count_next;
    logic       last_write;

    assign issue_valid_next = issue_valid ? (issue_count != 9'd511) : starting;
    assign issue_count_next = issue_valid ? issue_count + 9'd1 : 9'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            starting <= 1'b0;
            phase_pilot <= 1'b0;
            phase_half <= 1'b0;
            issue_valid <= 1'b0;
            issue_count <= '0;
        end else begin
            starting <= comb_start;
            if (comb_start) begin
                phase_pilot <= blk_pilot;
                phase_half <= bank_half;
            end
            issue_valid <= issue_valid_next;
            issue_count <= issue_count_next;
        end
    end

    // The macros are never cleared, so the trackers use the initial state
    // until a pilot phase has written every bin.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_init <= 1'b1;
            comb_done <= 1'b0;
        end else begin
            comb_done <= last_write;
            if (last_write && phase_pilot) begin
                state_init <= 1'b0;
            end
        end
    end

    assign trk_issue_valid = issue_valid;
    assign trk_issue_branch = issue_count[0];
    assign trk_issue_bin = issue_count[8:1];
    assign trk_pilot = phase_pilot;
    assign trk_state_init = state_init;

    // =======================================================================
    // Bank reads
    // =======================================================================
    // Element n of branch r is in bank (f(n) + r) mod 4, with
    // f(n) = 2 n[0] + parity(n).
    logic       read_next;
    logic [7:0] read_bin;
    logic [1:0] read_first_bank;
    logic [1:0] read_branch [4];

    assign read_next = issue_valid_next && !issue_count_next[0];
    assign read_bin = issue_count_next[8:1];
    assign read_first_bank = {read_bin[0], ^read_bin};

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            read_branch[b] = 2'(b) - read_first_bank;
        end
    end

    logic [BEATS:0] beat;
    logic [1:0]     read_bank [DATA+1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cb_rd_en <= '0;
            beat <= '0;
        end else begin
            cb_rd_en <= read_next ? 4'hf : 4'h0;
            beat <= {beat[BEATS-1:0], read_next};
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            cb_rd_addr[9*b+:9] <= {phase_half, read_branch[b], read_bin[7:2]};
        end
        read_bank[0] <= read_first_bank;
        for (int i = 1; i <= DATA; i++) begin
            read_bank[i] <= read_bank[i-1];
        end
    end

    // =======================================================================
    // Spectra
    // =======================================================================
    // beat[i] marks the cycle i after a bin's read request.
    logic [1:0]  data_bank [4];
    logic [31:0] spectrum [4];
    logic [31:0] delay_1 [4];
    logic [31:0] delay_2 [4];
    logic [31:0] delay_3 [4];

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            data_bank[r] = 2'(r) + read_bank[DATA];
        end
    end

    always_ff @(posedge clk) begin
        for (int r = 0; r < 4; r++) begin
            if (beat[DATA]) begin
                spectrum[r] <= bank_rd_data[32*data_bank[r]+:32];
            end
            if (beat[DELAY_1]) begin
                delay_1[r] <= spectrum[r];
            end
            if (beat[DELAY_2]) begin
                delay_2[r] <= delay_1[r];
            end
            if (beat[DELAY_3]) begin
                delay_3[r] <= delay_2[r];
            end
        end
    end

    // =======================================================================
    // Pilot observation
    // =======================================================================
    // z = rnd(Y conj(X), 2), where conj(X) turns Y by -j for every step of s.
    logic [7:0]         observe_bin;
    logic [1:0]         symbol;
    logic signed [16:0] turned_i [4];
    logic signed [16:0] turned_q [4];
    logic signed [14:0] observed_i [4];
    logic signed [14:0] observed_q [4];

    fdc_pilot_rom u_pilot (
        .position (observe_bin),
        .symbol   (symbol)
    );

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            case (symbol)
                2'd0: begin
                    turned_i[r] = 17'($signed(spectrum[r][31:16]));
                    turned_q[r] = 17'($signed(spectrum[r][15:0]));
                end
                2'd1: begin
                    turned_i[r] = 17'($signed(spectrum[r][15:0]));
                    turned_q[r] = -17'($signed(spectrum[r][31:16]));
                end
                2'd2: begin
                    turned_i[r] = -17'($signed(spectrum[r][31:16]));
                    turned_q[r] = -17'($signed(spectrum[r][15:0]));
                end
                default: begin
                    turned_i[r] = -17'($signed(spectrum[r][15:0]));
                    turned_q[r] = 17'($signed(spectrum[r][31:16]));
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            observe_bin <= '0;
        end else if (comb_start) begin
            observe_bin <= '0;
        end else if (beat[OBSERVE]) begin
            observe_bin <= observe_bin + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int r = 0; r < 4; r++) begin
            if (beat[OBSERVE]) begin
                observed_i[r] <= 15'((turned_i[r] + 17'sd2) >>> 2);
                observed_q[r] <= 15'((turned_q[r] + 17'sd2) >>> 2);
            end
        end
    end

    // Each lane takes its even branch in the first cycle and its odd branch
    // in the second.
    assign trk0_obs_i = beat[OBSERVE+1] ? observed_i[0] : observed_i[1];
    assign trk0_obs_q = beat[OBSERVE+1] ? observed_q[0] : observed_q[1];
    assign trk1_obs_i = beat[OBSERVE+1] ? observed_i[2] : observed_i[3];
    assign trk1_obs_q = beat[OBSERVE+1] ? observed_q[2] : observed_q[3];

    // =======================================================================
    // conj(h) Y, first half
    // =======================================================================
    // h is split at bit 5 so that each half product has at most six rows.
    logic signed [15:0] lane_y_i [2];
    logic signed [15:0] lane_y_q [2];
    logic signed [10:0] lane_h_i [2];
    logic signed [10:0] lane_h_q [2];

    assign lane_h_i[0] = est0_i;
    assign lane_h_q[0] = est0_q;
    assign lane_h_i[1] = est1_i;
    assign lane_h_q[1] = est1_q;

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            lane_y_i[l] = beat[ESTIMATE] ? delay_3[2*l][31:16] : delay_3[2*l+1][31:16];
            lane_y_q[l] = beat[ESTIMATE] ? delay_3[2*l][15:0] : delay_3[2*l+1][15:0];
        end
    end

    // partial products: [0] h_I Y_I, [1] h_Q Y_Q, [2] h_I Y_Q, [3] h_Q Y_I
    logic signed [21:0] part_high [2][4];
    logic signed [21:0] part_low [2][4];

    always_ff @(posedge clk) begin
        for (int l = 0; l < 2; l++) begin
            part_high[l][0] <= lane_y_i[l] * $signed(lane_h_i[l][10:5]);
            part_high[l][1] <= lane_y_q[l] * $signed(lane_h_q[l][10:5]);
            part_high[l][2] <= lane_y_q[l] * $signed(lane_h_i[l][10:5]);
            part_high[l][3] <= lane_y_i[l] * $signed(lane_h_q[l][10:5]);
            part_low[l][0] <= lane_y_i[l] * $signed({1'b0, lane_h_i[l][4:0]});
            part_low[l][1] <= lane_y_q[l] * $signed({1'b0, lane_h_q[l][4:0]});
            part_low[l][2] <= lane_y_q[l] * $signed({1'b0, lane_h_i[l][4:0]});
            part_low[l][3] <= lane_y_i[l] * $signed({1'b0, lane_h_q[l][4:0]});
        end
    end

    // =======================================================================
    // conj(h) Y, lane sums
    // =======================================================================
    logic signed [27:0] product [2][4];
    logic signed [27:0] lane_i [2];
    logic signed [27:0] lane_q [2];

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            for (int p = 0; p < 4; p++) begin
                product[l][p] = (28'(part_high[l][p]) <<< 5) + 28'(part_low[l][p]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < 2; l++) begin
            lane_i[l] <= product[l][0] + product[l][1];
            lane_q[l] <= product[l][2] - product[l][3];
        end
    end

    // =======================================================================
    // Sum over the branches
    // =======================================================================
    logic signed [29:0] sum_i;
    logic signed [29:0] sum_q;
    logic signed [29:0] total_i;
    logic signed [29:0] total_q;

    always_ff @(posedge clk) begin
        sum_i <= (beat[ACCUMULATE] ? 30'sd0 : sum_i) + 30'(lane_i[0]) + 30'(lane_i[1]);
        sum_q <= (beat[ACCUMULATE] ? 30'sd0 : sum_q) + 30'(lane_q[0]) + 30'(lane_q[1]);
        if (beat[TOTAL]) begin
            total_i <= sum_i;
            total_q <= sum_q;
        end
    end

    // =======================================================================
    // A G
    // =======================================================================
    logic signed [35:0] scale_high_i;
    logic signed [35:0] scale_high_q;
    logic signed [35:0] scale_low_i;
    logic signed [35:0] scale_low_q;
    logic [4:0]         scale_shift_1;

    always_ff @(posedge clk) begin
        scale_high_i <= total_i * $signed({1'b0, gain[9:5]});
        scale_high_q <= total_q * $signed({1'b0, gain[9:5]});
        scale_low_i <= total_i * $signed({1'b0, gain[4:0]});
        scale_low_q <= total_q * $signed({1'b0, gain[4:0]});
        scale_shift_1 <= gain_shift;
    end

    logic signed [39:0] scaled_i;
    logic signed [39:0] scaled_q;
    logic [4:0]         scale_shift_2;

    always_ff @(posedge clk) begin
        scaled_i <= (40'(scale_high_i) <<< 5) + 40'(scale_low_i);
        scaled_q <= (40'(scale_high_q) <<< 5) + 40'(scale_low_q);
        scale_shift_2 <= scale_shift_1;
    end

    // =======================================================================
    // Shift by L - 2 with rounding
    // =======================================================================
    // Below L = 2 the product is shifted up instead. The rounding constant
    // is added before the shift, so one adder serves every L.
    logic [4:0]         right;
    logic signed [41:0] rounding;
    logic signed [41:0] shifted_i;
    logic signed [41:0] shifted_q;

    assign right = (scale_shift_2 >= 5'd2) ? scale_shift_2 - 5'd2 : 5'd0;
    assign rounding = (right == 5'd0) ? 42'sd0 : (42'sd1 <<< (right - 5'd1));

    always_comb begin
        if (scale_shift_2 >= 5'd2) begin
            shifted_i = (42'(scaled_i) + rounding) >>> right;
            shifted_q = (42'(scaled_q) + rounding) >>> right;
        end else begin
            shifted_i = 42'(scaled_i) <<< (5'd2 - scale_shift_2);
            shifted_q = 42'(scaled_q) <<< (5'd2 - scale_shift_2);
        end
    end

    logic signed [41:0] result_i;
    logic signed [41:0] result_q;

    always_ff @(posedge clk) begin
        result_i <= shifted_i;
        result_q <= shifted_q;
    end

    // =======================================================================
    // Limit, rotation and write-back
    // =======================================================================
    localparam logic signed [41:0] LIMIT = 42'sd23170;

    logic [7:0]         write_bin;
    logic signed [15:0] limited_i;
    logic signed [15:0] limited_q;
    logic [15:0]        rotated_i;
    logic [15:0]        rotated_q;

    always_comb begin
        if (result_i > LIMIT) begin
            limited_i = 16'sd23170;
        end else if (result_i < -LIMIT) begin
            limited_i = -16'sd23170;
        end else begin
            limited_i = result_i[15:0];
        end

        if (result_q > LIMIT) begin
            limited_q = 16'sd23170;
        end else if (result_q < -LIMIT) begin
            limited_q = -16'sd23170;
        end else begin
            limited_q = result_q[15:0];
        end
    end

    // (-j)^k with k = bitrev8(n), so k mod 4 = {n[6], n[7]}
    always_comb begin
        case ({write_bin[6], write_bin[7]})
            2'd0: begin
                rotated_i = limited_i;
                rotated_q = limited_q;
            end
            2'd1: begin
                rotated_i = limited_q;
                rotated_q = -limited_i;
            end
            2'd2: begin
                rotated_i = -limited_i;
                rotated_q = -limited_q;
            end
            default: begin
                rotated_i = -limited_q;
                rotated_q = limited_i;
            end
        endcase
    end

    logic [1:0]  write_bank;
    logic [8:0]  write_addr;
    logic [31:0] write_data;

    assign write_bank = {write_bin[0], ^write_bin};
    assign last_write = beat[WRITE+1] && (write_bin == 8'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bin <= '0;
            cb_wr_en <= '0;
        end else begin
            if (comb_start) begin
                write_bin <= '0;
            end else if (beat[WRITE]) begin
                write_bin <= write_bin + 8'd1;
            end
            cb_wr_en <= beat[WRITE] ? (4'd1 << write_bank) : 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        write_addr <= {phase_half, 2'd0, write_bin[7:2]};
        write_data <= {rotated_i, rotated_q};
    end

    assign cb_wr_addr = {4{write_addr}};
    assign cb_wr_data = {4{write_data}};

    // =======================================================================
    // Checks
    // =======================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            start_while_running: assert (!(comb_start && (issue_valid || starting || beat != '0)));
            estimate_aligned: assert (!beat[ESTIMATE] || (est_valid && !est_branch));
            gain_aligned: assert (!beat[GAIN] || gain_valid);
        end
    end

endmodule
