// ===========================================================================
// fdc.sv : FDC block top level
// ===========================================================================

module fdc #(
  parameter int NUM_BUTTERFLIES = 2
) (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,

  // Front-end stream
  input  logic        fe_valid,
  input  logic [96:0] fe_data,

  // Demodulator stream
  output logic        dm_valid,
  input  logic        dm_ready,
  output logic [31:0] dm_data,
  output logic        dm_last,

  // Status
  output logic        st_cfg_error,
  output logic        st_overrun,
  output logic        st_fifo_overflow,
  output logic        st_block_drop,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // =========================================================================
  // Resets and clock gates
  // =========================================================================

  logic core_rst_n;
  logic fe_rst_n;
  logic fe_core_rst_n;

  fdc_rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  fdc_rst_sync u_rst_fe (
    .clk       (clk_fe),
    .rst_in_n  (rst_fe_n),
    .scan_mode (scan_mode),
    .rst_out_n (fe_rst_n)
  );

  // Core reset as seen by the FIFO write side
  fdc_rst_sync u_rst_core_fe (
    .clk       (clk_fe),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (fe_core_rst_n)
  );

  logic cg_en_bfly;
  logic cg_en_track;
  logic cg_en_comb;
  logic cg_en_load;
  logic cg_en_out;
  logic clk_bfly;
  logic clk_track;
  logic clk_comb;
  logic clk_load;
  logic clk_out;

  fdc_cg u_cg_bfly (
    .clk         (clk_core),
    .enable      (cg_en_bfly),
    .test_enable (scan_en),
    .clk_gated   (clk_bfly)
  );

  fdc_cg u_cg_track (
    .clk         (clk_core),
    .enable      (cg_en_track),
    .test_enable (scan_en),
    .clk_gated   (clk_track)
  );

  fdc_cg u_cg_comb (
    .clk         (clk_core),
    .enable      (cg_en_comb),
    .test_enable (scan_en),
    .clk_gated   (clk_comb)
  );

  fdc_cg u_cg_load (
    .clk         (clk_core),
    .enable      (cg_en_load),
    .test_enable (scan_en),
    .clk_gated   (clk_load)
  );

  fdc_cg u_cg_out (
    .clk         (clk_core),
    .enable      (cg_en_out),
    .test_enable (scan_en),
    .clk_gated   (clk_out)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  // =========================================================================
  // Front end, input and parser
  // =========================================================================

  logic        fifo_valid;
  logic        fifo_ready;
  logic [96:0] fifo_data;
  logic        fe_clear;
  logic        fifo_overflow;

  fdc_fe_fifo u_fe_fifo (
    .clk_fe         (clk_fe),
    .fe_rst_n       (fe_rst_n),
    .fe_core_rst_n  (fe_core_rst_n),
    .fe_valid       (fe_valid),
    .fe_data        (fe_data),
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .rst_fe_async_n (rst_fe_n),
    .rd_valid       (fifo_valid),
    .rd_ready       (fifo_ready),
    .rd_data        (fifo_data),
    .fe_clear       (fe_clear),
    .overflow       (fifo_overflow)
  );

  logic        tag_valid;
  logic [95:0] tag_data;
  logic        sample_valid;
  logic        sync_req;
  logic        cfg_error;
  logic        cfg_apply;
  logic [7:0]  cfg_period;
  logic [7:0]  cfg_period_next;
  logic [15:0] cfg_a;
  logic [9:0]  cfg_q;
  logic [15:0] cfg_a_next;
  logic [9:0]  cfg_q_next;
  logic [9:0]  cfg_r;
  logic [9:0]  cfg_p0;
  logic [9:0]  cfg_noise;
  logic        cfg_mmse;

  logic        ib0_wr_en;
  logic [8:0]  ib0_wr_addr;
  logic [31:0] ib0_wr_data;
  logic        ib1_wr_en;
  logic [8:0]  ib1_wr_addr;
  logic [31:0] ib1_wr_data;
  logic        ib0_rd_en;
  logic [8:0]  ib0_rd_addr;
  logic [31:0] ib0_rd_data;
  logic        ib1_rd_en;
  logic [8:0]  ib1_rd_addr;
  logic [31:0] ib1_rd_data;

  logic        blk_done;
  logic        blk_in_half;
  logic        blk_prev_valid;
  logic        blk_pilot;
  logic        ld_busy;
  logic        ld_old_half;
  logic [8:0]  ld_step;

  fdc_input u_input (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_ready      (fifo_ready),
    .fe_clear        (fe_clear),
    .tag_valid       (tag_valid),
    .tag_data        (tag_data),
    .sample_valid    (sample_valid),
    .sync_req        (sync_req),
    .cfg_period_next (cfg_period_next),
    .ib0_wr_en       (ib0_wr_en),
    .ib0_wr_addr     (ib0_wr_addr),
    .ib0_wr_data     (ib0_wr_data),
    .ib1_wr_en       (ib1_wr_en),
    .ib1_wr_addr     (ib1_wr_addr),
    .ib1_wr_data     (ib1_wr_data),
    .blk_done        (blk_done),
    .blk_in_half     (blk_in_half),
    .blk_prev_valid  (blk_prev_valid),
    .blk_pilot       (blk_pilot),
    .ld_busy         (ld_busy),
    .ld_old_half     (ld_old_half),
    .ld_step         (ld_step)
  );

  fdc_parser u_parser (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fe_clear        (fe_clear),
    .tag_valid       (tag_valid),
    .tag_data        (tag_data),
    .sample_valid    (sample_valid),
    .cfg_apply       (cfg_apply),
    .cfg_period      (cfg_period),
    .cfg_period_next (cfg_period_next),
    .cfg_a           (cfg_a),
    .cfg_q           (cfg_q),
    .cfg_a_next      (cfg_a_next),
    .cfg_q_next      (cfg_q_next),
    .cfg_r           (cfg_r),
    .cfg_p0          (cfg_p0),
    .cfg_noise       (cfg_noise),
    .cfg_mmse        (cfg_mmse),
    .sync_req        (sync_req),
    .cfg_error       (cfg_error)
  );

  // =========================================================================
  // Memories
  // =========================================================================

  fdc_sram u_ib0 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (ib0_wr_en),
    .wr_addr (ib0_wr_addr),
    .wr_data (ib0_wr_data),
    .rd_en   (ib0_rd_en),
    .rd_addr (ib0_rd_addr),
    .rd_data (ib0_rd_data)
  );

  fdc_sram u_ib1 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (ib1_wr_en),
    .wr_addr (ib1_wr_addr),
    .wr_data (ib1_wr_data),
    .rd_en   (ib1_rd_en),
    .rd_addr (ib1_rd_addr),
    .rd_data (ib1_rd_data)
  );

  logic [3:0]   bank_wr_en;
  logic [35:0]  bank_wr_addr;
  logic [127:0] bank_wr_data;
  logic [3:0]   bank_rd_en;
  logic [35:0]  bank_rd_addr;
  logic [127:0] bank_rd_data;

  fdc_sram u_bank0 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_addr[8:0]),
    .wr_data (bank_wr_data[31:0]),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr[8:0]),
    .rd_data (bank_rd_data[31:0])
  );

  fdc_sram u_bank1 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_addr[17:9]),
    .wr_data (bank_wr_data[63:32]),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr[17:9]),
    .rd_data (bank_rd_data[63:32])
  );

  fdc_sram u_bank2 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[2]),
    .wr_addr (bank_wr_addr[26:18]),
    .wr_data (bank_wr_data[95:64]),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr[26:18]),
    .rd_data (bank_rd_data[95:64])
  );

  fdc_sram u_bank3 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[3]),
    .wr_addr (bank_wr_addr[35:27]),
    .wr_data (bank_wr_data[127:96]),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr[35:27]),
    .rd_data (bank_rd_data[127:96])
  );

  logic        ts0_rd_en;
  logic [8:0]  ts0_rd_addr;
  logic [31:0] ts0_rd_data;
  logic        ts0_wr_en;
  logic [8:0]  ts0_wr_addr;
  logic [31:0] ts0_wr_data;
  logic        ts1_rd_en;
  logic [8:0]  ts1_rd_addr;
  logic [31:0] ts1_rd_data;
  logic        ts1_wr_en;
  logic [8:0]  ts1_wr_addr;
  logic [31:0] ts1_wr_data;

  fdc_sram u_ts0 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (ts0_wr_en),
    .wr_addr (ts0_wr_addr),
    .wr_data (ts0_wr_data),
    .rd_en   (ts0_rd_en),
    .rd_addr (ts0_rd_addr),
    .rd_data (ts0_rd_data)
  );

  fdc_sram u_ts1 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (ts1_wr_en),
    .wr_addr (ts1_wr_addr),
    .wr_data (ts1_wr_data),
    .rd_en   (ts1_rd_en),
    .rd_addr (ts1_rd_addr),
    .rd_data (ts1_rd_data)
  );

  // =========================================================================
  // Block schedule
  // =========================================================================

  logic       blk_start;
  logic       blk_drop;
  logic       active_half;
  logic       active_pilot;
  logic       load_start;
  logic       load_prev_valid;
  logic       load_in_half;
  logic       load_bank_half;
  logic       load_done;
  logic       fft_start;
  logic       fft_inverse;
  logic [1:0] fft_branch;
  logic       fft_done;
  logic       comb_start;
  logic       comb_done;
  logic       out_block_ready;
  logic       out_block_half;
  logic       out_busy;
  logic       out_overrun;

  fdc_ctrl u_ctrl (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .blk_done         (blk_done),
    .blk_in_half      (blk_in_half),
    .blk_prev_valid   (blk_prev_valid),
    .blk_pilot        (blk_pilot),
    .cfg_apply        (cfg_apply),
    .blk_start        (blk_start),
    .blk_drop         (blk_drop),
    .active_half      (active_half),
    .active_pilot     (active_pilot),
    .load_start       (load_start),
    .load_prev_valid  (load_prev_valid),
    .load_in_half     (load_in_half),
    .load_bank_half   (load_bank_half),
    .load_done        (load_done),
    .fft_start        (fft_start),
    .fft_inverse      (fft_inverse),
    .fft_branch       (fft_branch),
    .fft_done         (fft_done),
    .comb_start       (comb_start),
    .comb_done        (comb_done),
    .out_block_ready  (out_block_ready),
    .out_block_half   (out_block_half),
    .out_busy         (out_busy),
    .cg_en_bfly       (cg_en_bfly),
    .cg_en_track      (cg_en_track),
    .cg_en_comb       (cg_en_comb),
    .cg_en_load       (cg_en_load),
    .cg_en_out        (cg_en_out),
    .cfg_error        (cfg_error),
    .out_overrun      (out_overrun),
    .fifo_overflow    (fifo_overflow),
    .st_cfg_error     (st_cfg_error),
    .st_overrun       (st_overrun),
    .st_fifo_overflow (st_fifo_overflow),
    .st_block_drop    (st_block_drop)
  );

  // =========================================================================
  // Loader
  // =========================================================================

  logic [3:0]   ld_wr_en;
  logic [35:0]  ld_wr_addr;
  logic [127:0] ld_wr_data;

  fdc_loader u_loader (
    .clk             (clk_load),
    .rst_n           (core_rst_n),
    .load_start      (load_start),
    .load_prev_valid (load_prev_valid),
    .load_in_half    (load_in_half),
    .load_bank_half  (load_bank_half),
    .load_done       (load_done),
    .ib0_rd_en       (ib0_rd_en),
    .ib0_rd_addr     (ib0_rd_addr),
    .ib0_rd_data     (ib0_rd_data),
    .ib1_rd_en       (ib1_rd_en),
    .ib1_rd_addr     (ib1_rd_addr),
    .ib1_rd_data     (ib1_rd_data),
    .ld_wr_en        (ld_wr_en),
    .ld_wr_addr      (ld_wr_addr),
    .ld_wr_data      (ld_wr_data),
    .ld_busy         (ld_busy),
    .ld_old_half     (ld_old_half),
    .ld_step         (ld_step)
  );

  // =========================================================================
  // Transform engine and bank crossbar
  // =========================================================================

  logic [3:0]                    fft_rd_en;
  logic [35:0]                   fft_rd_addr;
  logic [4*NUM_BUTTERFLIES-1:0]  fft_op_bank;
  logic [3:0]                    fft_wr_en;
  logic [35:0]                   fft_wr_addr;
  logic [7:0]                    fft_wr_sel;
  logic                          bf_inverse;
  logic [32*NUM_BUTTERFLIES-1:0] bf_twiddle;
  logic [32*NUM_BUTTERFLIES-1:0] bf_operand_a;
  logic [32*NUM_BUTTERFLIES-1:0] bf_operand_b;
  logic [32*NUM_BUTTERFLIES-1:0] bf_result_x;
  logic [32*NUM_BUTTERFLIES-1:0] bf_result_y;

  fdc_fft_seq #(
    .NUM_BUTTERFLIES (NUM_BUTTERFLIES)
  ) u_fft_seq (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .fft_start   (fft_start),
    .fft_inverse (fft_inverse),
    .fft_branch  (fft_branch),
    .bank_half   (active_half),
    .fft_done    (fft_done),
    .fft_rd_en   (fft_rd_en),
    .fft_rd_addr (fft_rd_addr),
    .fft_op_bank (fft_op_bank),
    .fft_wr_en   (fft_wr_en),
    .fft_wr_addr (fft_wr_addr),
    .fft_wr_sel  (fft_wr_sel),
    .bf_inverse  (bf_inverse),
    .bf_twiddle  (bf_twiddle)
  );

  for (genvar unit = 0; unit < NUM_BUTTERFLIES; unit++) begin : g_bfly
    fdc_bfly u_bfly (
      .clk       (clk_bfly),
      .inverse   (bf_inverse),
      .operand_a (bf_operand_a[32*unit+31:32*unit]),
      .operand_b (bf_operand_b[32*unit+31:32*unit]),
      .twiddle   (bf_twiddle[32*unit+31:32*unit]),
      .result_x  (bf_result_x[32*unit+31:32*unit]),
      .result_y  (bf_result_y[32*unit+31:32*unit])
    );
  end

  logic [3:0]   cb_rd_en;
  logic [35:0]  cb_rd_addr;
  logic [3:0]   cb_wr_en;
  logic [35:0]  cb_wr_addr;
  logic [127:0] cb_wr_data;
  logic [3:0]   out_rd_en;
  logic [35:0]  out_rd_addr;
  logic         out_rd_grant;

  fdc_xbar #(
    .NUM_BUTTERFLIES (NUM_BUTTERFLIES)
  ) u_xbar (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data),
    .ld_wr_en     (ld_wr_en),
    .ld_wr_addr   (ld_wr_addr),
    .ld_wr_data   (ld_wr_data),
    .cb_rd_en     (cb_rd_en),
    .cb_rd_addr   (cb_rd_addr),
    .cb_wr_en     (cb_wr_en),
    .cb_wr_addr   (cb_wr_addr),
    .cb_wr_data   (cb_wr_data),
    .out_rd_en    (out_rd_en),
    .out_rd_addr  (out_rd_addr),
    .out_rd_grant (out_rd_grant),
    .fft_rd_en    (fft_rd_en),
    .fft_rd_addr  (fft_rd_addr),
    .fft_op_bank  (fft_op_bank),
    .fft_wr_en    (fft_wr_en),
    .fft_wr_addr  (fft_wr_addr),
    .fft_wr_sel   (fft_wr_sel),
    .bf_operand_a (bf_operand_a),
    .bf_operand_b (bf_operand_b),
    .bf_result_x  (bf_result_x),
    .bf_result_y  (bf_result_y)
  );

  // =========================================================================
  // Tracking, weights and combining
  // =========================================================================

  logic [15:0] coef_c;
  logic [9:0]  coef_c2;
  logic [9:0]  coef_qf;
  logic        coef_busy;

  fdc_coef u_coef (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .blk_start (blk_start),
    .blk_drop  (blk_drop),
    .blk_pilot (active_pilot),
    .cfg_a     (cfg_a_next),
    .cfg_q     (cfg_q_next),
    .coef_c    (coef_c),
    .coef_c2   (coef_c2),
    .coef_qf   (coef_qf),
    .coef_busy (coef_busy)
  );

  logic        trk_issue_valid;
  logic        trk_issue_branch;
  logic [7:0]  trk_issue_bin;
  logic        trk_pilot;
  logic        trk_state_init;
  logic [14:0] trk0_obs_i;
  logic [14:0] trk0_obs_q;
  logic [14:0] trk1_obs_i;
  logic [14:0] trk1_obs_q;
  logic        est_valid;
  logic        est_branch;
  logic        est1_valid;
  logic        est1_branch;
  logic [10:0] est0_i;
  logic [10:0] est0_q;
  logic [10:0] est1_i;
  logic [10:0] est1_q;

  fdc_tracker u_tracker0 (
    .clk          (clk_track),
    .rst_n        (core_rst_n),
    .issue_valid  (trk_issue_valid),
    .issue_branch (trk_issue_branch),
    .issue_bin    (trk_issue_bin),
    .pilot        (trk_pilot),
    .state_init   (trk_state_init),
    .coef_c       (coef_c),
    .coef_c2      (coef_c2),
    .coef_qf      (coef_qf),
    .cfg_r        (cfg_r),
    .cfg_p0       (cfg_p0),
    .obs_i        (trk0_obs_i),
    .obs_q        (trk0_obs_q),
    .ts_rd_en     (ts0_rd_en),
    .ts_rd_addr   (ts0_rd_addr),
    .ts_rd_data   (ts0_rd_data),
    .ts_wr_en     (ts0_wr_en),
    .ts_wr_addr   (ts0_wr_addr),
    .ts_wr_data   (ts0_wr_data),
    .est_valid    (est_valid),
    .est_branch   (est_branch),
    .est_i        (est0_i),
    .est_q        (est0_q)
  );

  // Lane 1 runs in step with lane 0, so its valid and branch are not used
  fdc_tracker u_tracker1 (
    .clk          (clk_track),
    .rst_n        (core_rst_n),
    .issue_valid  (trk_issue_valid),
    .issue_branch (trk_issue_branch),
    .issue_bin    (trk_issue_bin),
    .pilot        (trk_pilot),
    .state_init   (trk_state_init),
    .coef_c       (coef_c),
    .coef_c2      (coef_c2),
    .coef_qf      (coef_qf),
    .cfg_r        (cfg_r),
    .cfg_p0       (cfg_p0),
    .obs_i        (trk1_obs_i),
    .obs_q        (trk1_obs_q),
    .ts_rd_en     (ts1_rd_en),
    .ts_rd_addr   (ts1_rd_addr),
    .ts_rd_data   (ts1_rd_data),
    .ts_wr_en     (ts1_wr_en),
    .ts_wr_addr   (ts1_wr_addr),
    .ts_wr_data   (ts1_wr_data),
    .est_valid    (est1_valid),
    .est_branch   (est1_branch),
    .est_i        (est1_i),
    .est_q        (est1_q)
  );

  logic       gain_valid;
  logic [9:0] gain;
  logic [4:0] gain_shift;

  fdc_weights u_weights (
    .clk        (clk_comb),
    .rst_n      (core_rst_n),
    .cfg_mmse   (cfg_mmse),
    .cfg_noise  (cfg_noise),
    .est_valid  (est_valid),
    .est_branch (est_branch),
    .est0_i     (est0_i),
    .est0_q     (est0_q),
    .est1_i     (est1_i),
    .est1_q     (est1_q),
    .gain_valid (gain_valid),
    .gain       (gain),
    .gain_shift (gain_shift)
  );

  fdc_combiner u_combiner (
    .clk              (clk_comb),
    .rst_n            (core_rst_n),
    .comb_start       (comb_start),
    .blk_pilot        (active_pilot),
    .bank_half        (active_half),
    .comb_done        (comb_done),
    .cb_rd_en         (cb_rd_en),
    .cb_rd_addr       (cb_rd_addr),
    .bank_rd_data     (bank_rd_data),
    .cb_wr_en         (cb_wr_en),
    .cb_wr_addr       (cb_wr_addr),
    .cb_wr_data       (cb_wr_data),
    .trk_issue_valid  (trk_issue_valid),
    .trk_issue_branch (trk_issue_branch),
    .trk_issue_bin    (trk_issue_bin),
    .trk_pilot        (trk_pilot),
    .trk_state_init   (trk_state_init),
    .trk0_obs_i       (trk0_obs_i),
    .trk0_obs_q       (trk0_obs_q),
    .trk1_obs_i       (trk1_obs_i),
    .trk1_obs_q       (trk1_obs_q),
    .est_valid        (est_valid),
    .est_branch       (est_branch),
    .est0_i           (est0_i),
    .est0_q           (est0_q),
    .est1_i           (est1_i),
    .est1_q           (est1_q),
    .gain_valid       (gain_valid),
    .gain             (gain),
    .gain_shift       (gain_shift)
  );

  // =========================================================================
  // Output
  // =========================================================================

  fdc_output u_output (
    .clk             (clk_out),
    .rst_n           (core_rst_n),
    .out_block_ready (out_block_ready),
    .out_block_half  (out_block_half),
    .load_start      (load_start),
    .load_bank_half  (load_bank_half),
    .out_busy        (out_busy),
    .out_overrun     (out_overrun),
    .out_rd_en       (out_rd_en),
    .out_rd_addr     (out_rd_addr),
    .out_rd_grant    (out_rd_grant),
    .bank_rd_data    (bank_rd_data),
    .dm_valid        (dm_valid),
    .dm_ready        (dm_ready),
    .dm_data         (dm_data),
    .dm_last         (dm_last)
  );

endmodule
