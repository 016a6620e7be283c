// ===========================================================================
// fdc_input_loader_tb.sv : input, parser, loader and schedule together
// ===========================================================================
`timescale 1ns/1ps

module fdc_input_loader_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #6.25 clk = ~clk;

  int errors = 0;
  int seed;
  string test;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic        fifo_valid = 1'b0;
  logic [96:0] fifo_data = '0;
  logic        fifo_ready;
  logic        fe_clear = 1'b0;
  logic        tag_valid;
  logic [95:0] tag_data;
  logic        sample_valid;
  logic        sync_req;
  logic [7:0]  cfg_period;
  logic [7:0]  cfg_period_next;
  logic [15:0] cfg_a;
  logic [9:0]  cfg_q, cfg_r, cfg_p0, cfg_noise;
  logic        cfg_mmse;
  logic        cfg_error;
  logic        ib0_wr_en, ib1_wr_en, ib0_rd_en, ib1_rd_en;
  logic [8:0]  ib0_wr_addr, ib1_wr_addr, ib0_rd_addr, ib1_rd_addr;
  logic [31:0] ib0_wr_data, ib1_wr_data, ib0_rd_data, ib1_rd_data;
  logic        blk_done, blk_in_half, blk_prev_valid, blk_pilot;
  logic        ld_busy, ld_old_half;
  logic [8:0]  ld_step;
  logic        cfg_apply, blk_start, active_half, active_pilot;
  logic        load_start, load_prev_valid, load_in_half, load_bank_half, load_done;
  logic        fft_start, fft_inverse, fft_done = 1'b0;
  logic [1:0]  fft_branch;
  logic        comb_start, comb_done = 1'b0;
  logic        out_block_ready, out_block_half;
  logic        cg_en_bfly, cg_en_track, cg_en_comb, cg_en_load, cg_en_out;
  logic        st_cfg_error, st_overrun, st_fifo_overflow, st_block_drop;
  logic [3:0]  ld_wr_en;
  logic [35:0] ld_wr_addr;
  logic [127:0] ld_wr_data;

  fdc_input u_input (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .fifo_valid(fifo_valid), .fifo_data(fifo_data), .fifo_ready(fifo_ready), .fe_clear(fe_clear),
    .tag_valid(tag_valid), .tag_data(tag_data), .sample_valid(sample_valid),
    .sync_req(sync_req), .cfg_period_next(cfg_period_next),
    .ib0_wr_en(ib0_wr_en), .ib0_wr_addr(ib0_wr_addr), .ib0_wr_data(ib0_wr_data),
    .ib1_wr_en(ib1_wr_en), .ib1_wr_addr(ib1_wr_addr), .ib1_wr_data(ib1_wr_data),
    .blk_done(blk_done), .blk_in_half(blk_in_half), .blk_prev_valid(blk_prev_valid), .blk_pilot(blk_pilot),
    .ld_busy(ld_busy), .ld_old_half(ld_old_half), .ld_step(ld_step)
  );

  fdc_parser u_parser (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .fe_clear(fe_clear),
    .tag_valid(tag_valid), .tag_data(tag_data), .sample_valid(sample_valid), .cfg_apply(cfg_apply),
    .cfg_period(cfg_period), .cfg_period_next(cfg_period_next), .cfg_a(cfg_a), .cfg_q(cfg_q),
    .cfg_r(cfg_r), .cfg_p0(cfg_p0), .cfg_noise(cfg_noise), .cfg_mmse(cfg_mmse),
    .sync_req(sync_req), .cfg_error(cfg_error)
  );

  fdc_sram u_ib0 (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .wr_en(ib0_wr_en), .wr_addr(ib0_wr_addr), .wr_data(ib0_wr_data),
                  .rd_en(ib0_rd_en), .rd_addr(ib0_rd_addr), .rd_data(ib0_rd_data));
  fdc_sram u_ib1 (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .wr_en(ib1_wr_en), .wr_addr(ib1_wr_addr), .wr_data(ib1_wr_data),
                  .rd_en(ib1_rd_en), .rd_addr(ib1_rd_addr), .rd_data(ib1_rd_data));

  // The r1 run delays the load start to provoke the slot check
  int   start_delay = 0;
  logic [15:0] start_line = '0;
  logic load_start_loader;

  always @(posedge clk) start_line <= {start_line[14:0], load_start};
  assign load_start_loader = (start_delay == 0) ? load_start : start_line[start_delay - 1];

  // The loader runs on its gated clock, as in the block
  logic clk_load;

  fdc_cg u_cg_load (.clk(clk), .enable(cg_en_load), .test_enable(1'b0), .clk_gated(clk_load));

  fdc_loader u_loader (
    .clk(clk_load), .rst_n(rst_n),
    .load_start(load_start_loader), .load_prev_valid(load_prev_valid), .load_in_half(load_in_half),
    .load_bank_half(load_bank_half), .load_done(load_done),
    .ib0_rd_en(ib0_rd_en), .ib0_rd_addr(ib0_rd_addr), .ib0_rd_data(ib0_rd_data),
    .ib1_rd_en(ib1_rd_en), .ib1_rd_addr(ib1_rd_addr), .ib1_rd_data(ib1_rd_data),
    .ld_wr_en(ld_wr_en), .ld_wr_addr(ld_wr_addr), .ld_wr_data(ld_wr_data),
    .ld_busy(ld_busy), .ld_old_half(ld_old_half), .ld_step(ld_step)
  );

  fdc_ctrl u_ctrl (
    .clk(clk), .rst_n(rst_n),
    .blk_done(blk_done), .blk_in_half(blk_in_half), .blk_prev_valid(blk_prev_valid), .blk_pilot(blk_pilot),
    .cfg_apply(cfg_apply), .blk_start(blk_start), .active_half(active_half), .active_pilot(active_pilot),
    .load_start(load_start), .load_prev_valid(load_prev_valid), .load_in_half(load_in_half),
    .load_bank_half(load_bank_half), .load_done(load_done),
    .fft_start(fft_start), .fft_inverse(fft_inverse), .fft_branch(fft_branch), .fft_done(fft_done),
    .comb_start(comb_start), .comb_done(comb_done),
    .out_block_ready(out_block_ready), .out_block_half(out_block_half), .out_busy(1'b0),
    .cg_en_bfly(cg_en_bfly), .cg_en_track(cg_en_track), .cg_en_comb(cg_en_comb),
    .cg_en_load(cg_en_load), .cg_en_out(cg_en_out),
    .cfg_error(cfg_error), .out_overrun(1'b0), .fifo_overflow(1'b0),
    .st_cfg_error(st_cfg_error), .st_overrun(st_overrun), .st_fifo_overflow(st_fifo_overflow),
    .st_block_drop(st_block_drop)
  );

  // -------------------------------------------------------------------------
  // Front-end FIFO model
  // -------------------------------------------------------------------------

  logic [96:0] fifo_q [$];

  always @(posedge clk) begin
    if (fifo_valid && fifo_ready) void'(fifo_q.pop_front());
  end

  always @(negedge clk) begin
    if (fe_clear) fifo_q.delete();
    fifo_valid = fifo_q.size() != 0;
    fifo_data  = fifo_valid ? fifo_q[0] : {97{1'bx}};
  end

  // -------------------------------------------------------------------------
  // Reference model, advanced in stream order
  // -------------------------------------------------------------------------

  typedef struct {
    logic [95:0] samples [256];
    bit          prev_valid;
    bit          pilot;
  } window_t;

  logic [95:0] m_prev [128];
  logic [95:0] m_cur [$];
  bit          m_prev_valid = 0;
  bit          m_synced = 0;
  bit          m_parser_wait = 1;
  int          m_countdown = 0;
  int          m_period = 16;
  int          m_pending_period = -1;
  window_t     m_blocks [$];

  function automatic void model_sample(logic [95:0] word);
    m_parser_wait = 0;
    m_cur.push_back(word);
    if (m_cur.size() == 128) begin
      window_t w;
      int next_period;
      for (int i = 0; i < 128; i++) begin
        w.samples[i] = m_prev_valid ? m_prev[i] : 96'd0;
        w.samples[128 + i] = m_cur[i];
      end
      w.prev_valid = m_prev_valid;
      next_period = (m_pending_period >= 0) ? m_pending_period : m_period;
      w.pilot = m_synced && m_countdown == 0;
      if (m_synced) m_countdown = (m_countdown == 0) ? next_period - 1 : m_countdown - 1;
      m_period = next_period;
      m_pending_period = -1;
      m_blocks.push_back(w);
      for (int i = 0; i < 128; i++) m_prev[i] = m_cur[i];
      m_prev_valid = 1;
      m_cur.delete();
    end
  endfunction

  function automatic void model_sync();
    if (m_parser_wait) return;
    m_cur.delete();
    m_prev_valid = 0;
    m_synced = 1;
    m_countdown = 2;
  endfunction

  function automatic void model_clear();
    m_parser_wait = 1;
    m_cur.delete();
    m_prev_valid = 0;
  endfunction

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  int sample_gap = 40;

  function automatic logic [95:0] random_sample();
    return {$urandom, $urandom, $urandom};
  endfunction

  task automatic push_sample();
    logic [95:0] word;
    word = random_sample();
    fifo_q.push_back({1'b0, word});
    model_sample(word);
  endtask

  task automatic push_packet(logic [95:0] words [$]);
    logic [95:0] sum;
    sum = '0;
    foreach (words[i]) begin
      fifo_q.push_back({1'b1, words[i]});
      sum ^= words[i];
    end
    fifo_q.push_back({1'b1, ~sum});
  endtask

  task automatic push_sync();
    logic [95:0] words [$];
    words.push_back({8'h02, 8'h00, 80'($urandom)});
    push_packet(words);
    model_sync();
  endtask

  task automatic push_config(int period);
    logic [95:0] words [$];
    words.push_back({8'h01, 8'h01, 80'd0});
    words.push_back({8'(period), 16'h7000, 72'($urandom)});
    push_packet(words);
    if (!m_parser_wait) m_pending_period = period;
  endtask

  task automatic samples(int count);
    for (int i = 0; i < count; i++) begin
      push_sample();
      repeat (sample_gap) @(posedge clk);
    end
  endtask

  // -------------------------------------------------------------------------
  // Transforms and combiner finish after a short delay
  // -------------------------------------------------------------------------

  int phase_delay = 20;

  always @(posedge clk) begin
    if (fft_start) begin
      fork
        begin
          repeat (phase_delay) @(posedge clk);
          #1 fft_done = 1'b1;
          @(posedge clk);
          #1 fft_done = 1'b0;
        end
      join_none
    end
    if (comb_start) begin
      fork
        begin
          repeat (phase_delay) @(posedge clk);
          #1 comb_done = 1'b1;
          @(posedge clk);
          #1 comb_done = 1'b0;
        end
      join_none
    end
  end

  // -------------------------------------------------------------------------
  // Bank model and load check
  // -------------------------------------------------------------------------

  logic [31:0] bank [4][512];
  bit          written [4][512];
  window_t     loading;
  int          loads = 0;
  int          drops = 0;
  bit          expect_drop = 0;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (ld_wr_en[b]) begin
        logic [8:0] a;
        a = ld_wr_addr[9*b +: 9];
        if (written[b][a]) begin
          $display("ERROR %0t: bank %0d word %0d written twice in one load", $time, b, a);
          errors++;
        end
        written[b][a] = 1;
        bank[b][a] = ld_wr_data[32*b +: 32];
      end
    end
  end

  // Blocks leave the model at blk_done, dropped or taken
  always @(posedge clk) begin
    if (blk_done && rst_n) begin
      window_t w;
      if (m_blocks.size() == 0) begin
        $display("ERROR %0t: block done that the model does not have", $time);
        errors++;
      end else begin
        w = m_blocks.pop_front();
        if (blk_prev_valid != w.prev_valid || blk_pilot != w.pilot) begin
          $display("ERROR %0t: block flags prev %b pilot %b, model %b %b", $time,
                   blk_prev_valid, blk_pilot, w.prev_valid, w.pilot);
          errors++;
        end
        if (u_ctrl.state == 0) begin
          loading = w;
        end else begin
          drops++;
        end
      end
    end
  end

  // Bank halves alternate with every block taken since the core reset
  int taken = 0;

  always @(posedge clk) begin
    if (!rst_n) taken = 0;
    if (load_start && rst_n) begin
      if (load_bank_half != 1'(taken % 2) || active_half != load_bank_half) begin
        $display("ERROR %0t: bank half %b for block %0d since reset", $time, load_bank_half, taken);
        errors++;
      end
      taken++;
    end
  end

  always @(posedge clk) begin
    if (load_start_loader) begin
      for (int b = 0; b < 4; b++) for (int a = 0; a < 512; a++) written[b][a] = 0;
    end
    if (load_done) begin
      loads++;
      check_load(load_bank_half);
    end
  end

  function automatic logic [31:0] expected_word(window_t w, int n, int r);
    logic [23:0] s;
    s = w.samples[n][24*r +: 24];
    return {s[23:12], 4'd0, s[11:0], 4'd0};
  endfunction

  function automatic void check_load(logic half);
    int bad;
    bad = 0;
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < 256; n++) begin
        logic [7:0] e;
        int b;
        logic [8:0] a;
        e = 8'(n);
        b = ({e[0], ^e} + r) % 4;
        a = {half, 2'(r), e[7:2]};
        if (!written[b][a] || bank[b][a] !== expected_word(loading, n, r)) begin
          if (bad < 4) $display("ERROR %0t: load %0d branch %0d element %0d: bank %0d word %0d is %h, expected %h",
                                $time, loads, r, n, b, a, bank[b][a], expected_word(loading, n, r));
          bad++;
        end
      end
    end
    if (bad != 0) errors++;
  endfunction

  // Pilot flag as the schedule hands it on
  always @(posedge clk) begin
    if (blk_start && active_pilot != loading.pilot) begin
      $display("ERROR %0t: active_pilot %b, model %b", $time, active_pilot, loading.pilot);
      errors++;
    end
  end

  // -------------------------------------------------------------------------
  // Schedule order and clock-gate enables
  // -------------------------------------------------------------------------

  typedef enum int {
    WaitLoad, InLoad, InForward, InCombine, InInverse, WaitOutput
  } phase_t;

  phase_t phase = WaitLoad;
  int     next_branch = 0;
  bit     in_phase = 0;
  logic [4:0] enables_last = '0;
  bit     block_half;

  task automatic schedule_error(string what);
    $display("ERROR %0t: schedule: %s", $time, what);
    errors++;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      phase = WaitLoad;
      in_phase = 0;
    end else begin
      // Enables: on from the cycle before a start until the done
      if (fft_start && !enables_last[0]) schedule_error("bfly gate closed before fft_start");
      if (comb_start && !(enables_last[1] && enables_last[2])) schedule_error("track or comb gate closed before comb_start");
      if (out_block_ready && !enables_last[4]) schedule_error("out gate closed before out_block_ready");
      if (load_start && !cg_en_load) schedule_error("load gate closed at load_start");
      if (fft_start && !cg_en_bfly) schedule_error("bfly gate closed at fft_start");
      if (comb_start && !(cg_en_track && cg_en_comb)) schedule_error("track or comb gate closed at comb_start");
      if (out_block_ready && !cg_en_out) schedule_error("out gate closed at out_block_ready");
      if (in_phase && phase == InLoad && !cg_en_load) schedule_error("load gate closed in the load");
      if (in_phase && (phase == InForward || phase == InInverse) && !cg_en_bfly) schedule_error("bfly gate closed in a transform");
      if (in_phase && phase == InCombine && !(cg_en_track && cg_en_comb)) schedule_error("track or comb gate closed in the combine");
      if (blk_done && u_ctrl.state == 0 && {cg_en_bfly, cg_en_track, cg_en_comb, cg_en_load} != 0)
        schedule_error("gate open while idle");

      // Order of the phases of one block
      if (load_start) begin
        if (phase != WaitLoad) schedule_error("load_start out of order");
        phase = InLoad;
        in_phase = 1;
        block_half = load_bank_half;
      end
      if (load_done) begin
        if (phase != InLoad) schedule_error("load_done out of order");
        phase = InForward;
        next_branch = 0;
        in_phase = 0;
      end
      if (fft_start) begin
        if (phase == InForward) begin
          if (fft_inverse || fft_branch != 2'(next_branch) || in_phase) schedule_error("forward transform start");
        end else if (phase == InCombine && !in_phase) begin
          schedule_error("fft_start before the combine");
        end else if (phase == InInverse) begin
          if (!fft_inverse || fft_branch != 2'd0 || in_phase) schedule_error("inverse transform start");
        end else begin
          schedule_error("fft_start out of order");
        end
        if (active_half != block_half) schedule_error("active_half changed");
        in_phase = 1;
      end
      if (fft_done) begin
        in_phase = 0;
        if (phase == InForward) begin
          next_branch++;
          if (next_branch == 4) phase = InCombine;
        end else if (phase == InInverse) begin
          phase = WaitOutput;
        end
      end
      if (comb_start) begin
        if (phase != InCombine || in_phase) schedule_error("comb_start out of order");
        in_phase = 1;
      end
      if (comb_done) begin
        in_phase = 0;
        phase = InInverse;
      end
      if (out_block_ready) begin
        if (phase != WaitOutput || out_block_half != block_half) schedule_error("out_block_ready out of order or half");
        phase = WaitLoad;
      end
    end
    enables_last = {cg_en_out, cg_en_comb, cg_en_track, cg_en_bfly};
    enables_last[4] = cg_en_out;
  end

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  int pilots = 0;
  always @(posedge clk) if (blk_start && active_pilot) pilots++;

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    fifo_q.delete();
    m_cur.delete();
    m_blocks.delete();
    m_prev_valid = 0;
    m_synced = 0;
    m_parser_wait = 1;
    m_countdown = 0;
    m_period = 16;
    m_pending_period = -1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "normal";
    void'($urandom(seed));
    #0.2;
    rst_n = 1'b0;
    core_reset();
    repeat (3) @(posedge clk);

    if (test == "normal") begin
      // Unsynchronized blocks, then a sync, configuration inside blocks
      samples(200);
      push_sync();
      samples(64);
      push_config(3 + $urandom % 3);
      samples(64 + 128 * 3);
      push_config(4);
      samples(40);
      push_config(3);
      samples(88 + 128 * 6);
      // Sync in the middle of a block drops the partial block
      samples(77);
      push_sync();
      samples(128 * 4 + 5);
      // Front-end reset in the middle of a block
      samples(50);
      @(negedge clk);
      fe_clear = 1'b1;
      model_clear();
      repeat (3) @(negedge clk);
      fe_clear = 1'b0;
      samples(128 * 3);
      // Tagged words right after the reset are ignored until a sample
      push_config(9);
      samples(128 * 2);
      // Core reset in the middle of everything
      samples(30);
      core_reset();
      samples(128 * 2 + 10);
      push_sync();
      samples(128 * 3);
      repeat (1000) @(posedge clk);
    end else if (test == "fast") begin
      // Bursts of samples across block ends, as fast as the input unit
      // takes them (one word per two cycles)
      samples(1);
      push_sync();
      for (int b = 0; b < 6; b++) begin
        sample_gap = 40;
        samples(108);
        sample_gap = 2;
        samples(40);
      end
      repeat (1000) @(posedge clk);
    end else if (test == "drop") begin
      // Processing longer than a block: the next block is dropped
      phase_delay = 1500;
      samples(1);
      push_sync();
      samples(128 * 3);
      repeat (10000) @(posedge clk);
      if (!st_block_drop || drops == 0) begin
        $display("ERROR: no block dropped");
        errors++;
      end
    end else if (test == "r1") begin
      // A load that starts late lets the writer overtake the loader. The
      // slot check in the input unit must stop this run with a failed
      // assertion, so this run is expected to fail.
      sample_gap = 2;
      samples(1);
      push_sync();
      samples(128);
      start_delay = 8;
      samples(128 * 2);
      repeat (1000) @(posedge clk);
    end

    if (test != "drop" && (st_block_drop || drops != 0)) begin
      $display("ERROR: unexpected block drop");
      errors++;
    end
    $display("loads %0d, drops %0d, pilot blocks %0d, left in model %0d", loads, drops, pilots, m_blocks.size());
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
