// ===========================================================================
// fdc_drop_tb.sv : dropped block and the scalars after it
// ===========================================================================
`timescale 1ns/1ps

module fdc_drop_tb;

  localparam real CORE_HALF_NS  = 6.5;
  localparam real FE_HALF_NS    = 15.625;
  localparam real FE_PHASE_NS   = 4.3;
  localparam real FE_DRIVE_NS   = 3.0;
  localparam real RESET_NS      = 200.0;
  localparam int  BLOCK_WORDS   = 128;
  localparam int  BLOCK_CYCLES  = 5120;
  localparam int  QUIET_CYCLES  = 1000;
  localparam int  REPORT_LIMIT  = 8;
  localparam int  STIM_DEPTH    = 4096;
  localparam int  EXPECT_DEPTH  = 4096;
  localparam int  BLOCK_DEPTH   = 64;

  localparam logic [7:0] KIND_WORD        = 8'h00;
  localparam logic [7:0] KIND_LAST_SAMPLE = 8'h01;
  localparam logic [7:0] KIND_END         = 8'hFF;
  localparam logic [3:0] MARK_WORD        = 4'h0;
  localparam logic [3:0] MARK_END         = 4'hF;

  // ===========================================================================
  // Clocks and design under test
  // ===========================================================================

  logic        clk_core = 1'b0;
  logic        clk_fe   = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fe_n   = 1'b1;
  logic        fe_valid = 1'b0;
  logic [96:0] fe_data  = '0;
  logic        dm_valid;
  logic        dm_ready = 1'b1;
  logic [31:0] dm_data;
  logic        dm_last;
  logic        st_cfg_error;
  logic        st_overrun;
  logic        st_fifo_overflow;
  logic        st_block_drop;
  logic [7:0]  scan_out;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(FE_PHASE_NS);
    forever #(FE_HALF_NS) clk_fe = ~clk_fe;
  end

  fdc u_dut (
    .clk_core         (clk_core),
    .clk_fe           (clk_fe),
    .rst_core_n       (rst_core_n),
    .rst_fe_n         (rst_fe_n),
    .fe_valid         (fe_valid),
    .fe_data          (fe_data),
    .dm_valid         (dm_valid),
    .dm_ready         (dm_ready),
    .dm_data          (dm_data),
    .dm_last          (dm_last),
    .st_cfg_error     (st_cfg_error),
    .st_overrun       (st_overrun),
    .st_fifo_overflow (st_fifo_overflow),
    .st_block_drop    (st_block_drop),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [127:0] stim_mem   [STIM_DEPTH];
  logic [39:0]  expect_mem [EXPECT_DEPTH];
  logic [31:0]  block_mem  [BLOCK_DEPTH];

  string vectors;
  int    stim_count;
  int    expect_count;
  int    expect_blocks;
  bit    vectors_ok;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_vectors();
    vectors = "build/unit/fdc_drop_tb/drop";
    void'($value$plusargs("vectors=%s", vectors));
    vectors_ok = file_exists({vectors, "/drop_stim.hex"})
               & file_exists({vectors, "/drop_expect.hex"})
               & file_exists({vectors, "/drop_blocks.hex"});
    if (!vectors_ok) begin
      return;
    end

    // Fill with end entries so that a short file cannot read as stimulus
    foreach (stim_mem[i]) stim_mem[i] = {16'h0, KIND_END, 104'h0};
    foreach (expect_mem[i]) expect_mem[i] = {MARK_END, 36'h0};
    foreach (block_mem[i]) block_mem[i] = '1;
    $readmemh({vectors, "/drop_stim.hex"}, stim_mem);
    $readmemh({vectors, "/drop_expect.hex"}, expect_mem);
    $readmemh({vectors, "/drop_blocks.hex"}, block_mem);

    stim_count = 0;
    while (stim_count < STIM_DEPTH && stim_mem[stim_count][111:104] != KIND_END) begin
      stim_count++;
    end
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_mem[expect_count][39:36] == MARK_WORD) begin
      expect_count++;
    end
    expect_blocks = expect_count / BLOCK_WORDS;

    if (stim_count == 0 || stim_count == STIM_DEPTH || expect_count == 0
        || expect_count % BLOCK_WORDS != 0 || expect_mem[expect_count][39:36] != MARK_END) begin
      $display("BENCH FAIL: vectors malformed: %0d stimulus entries, %0d expected words", stim_count, expect_count);
      vectors_ok = 1'b0;
    end
    for (int b = 0; b < expect_blocks; b++) begin
      if (block_mem[b] === '1) begin
        $display("BENCH FAIL: no block number for output block %0d", b);
        vectors_ok = 1'b0;
      end
    end
  endtask

  // ===========================================================================
  // Output check
  // ===========================================================================

  int words_seen    = 0;
  int blocks_seen   = 0;
  int mismatches    = 0;
  int other_errors  = 0;
  int block_matches [BLOCK_DEPTH];
  bit checking      = 1'b0;

  task automatic report(string text);
    if (mismatches + other_errors < REPORT_LIMIT) begin
      $display("mismatch at %0t: %s", $time, text);
    end
  endtask

  // Outputs come from registers and dm_ready stays high, so the values at a
  // falling edge are those that the next rising edge transfers.
  always @(negedge clk_core) begin
    if (checking && dm_valid) begin
      take_word();
    end
  end

  task automatic take_word();
    int block;
    int word;
    int number;
    logic [31:0] want_data;
    logic        want_last;

    block = words_seen / BLOCK_WORDS;
    word  = words_seen % BLOCK_WORDS;
    words_seen++;
    if (dm_last) begin
      blocks_seen++;
    end
    if (words_seen > expect_count) begin
      report($sformatf("extra word %0d: 0x%08h last %b", words_seen - 1, dm_data, dm_last));
      mismatches++;
      return;
    end

    number    = int'(block_mem[block]);
    want_data = expect_mem[words_seen - 1][31:0];
    want_last = expect_mem[words_seen - 1][32];
    if (dm_data !== want_data || dm_last !== want_last) begin
      report($sformatf("block %0d word %0d: 0x%08h last %b, expected 0x%08h last %b",
                       number, word, dm_data, dm_last, want_data, want_last));
      mismatches++;
    end else begin
      block_matches[block]++;
    end
  endtask

  // ===========================================================================
  // Front-end driver
  // ===========================================================================

  // Inputs change FE_DRIVE_NS after a clk_fe rising edge, away from it
  task automatic send_word(input logic [96:0] word, input int gap);
    repeat (gap) @(posedge clk_fe);
    if (gap > 0) begin
      #(FE_DRIVE_NS);
    end
    fe_valid = 1'b1;
    fe_data  = word;
    @(posedge clk_fe);
    #(FE_DRIVE_NS);
    fe_valid = 1'b0;
  endtask

  task automatic drive_stimulus();
    logic [7:0] kind;
    for (int i = 0; i < stim_count; i++) begin
      kind = stim_mem[i][111:104];
      if (kind != KIND_WORD && kind != KIND_LAST_SAMPLE) begin
        $display("BENCH FAIL: stimulus entry %0d has kind 0x%02h, which this testbench does not drive", i, kind);
        other_errors++;
        return;
      end
      send_word(stim_mem[i][96:0], int'(stim_mem[i][127:112]));
    end
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  // Stimulus time plus four block periods
  real watchdog_ns;

  initial begin
    wait (checking);
    watchdog_ns = RESET_NS + 4.0 * BLOCK_CYCLES * 2.0 * CORE_HALF_NS;
    for (int i = 0; i < stim_count; i++) begin
      watchdog_ns += (real'(stim_mem[i][127:112]) + 1.0) * 2.0 * FE_HALF_NS;
    end
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog at %0t, %0d of %0d words received", $time, words_seen, expect_count);
    summary();
    $finish;
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic summary();
    for (int b = 0; b < expect_blocks; b++) begin
      $display("block %0d: %0d of %0d words match", int'(block_mem[b]), block_matches[b], BLOCK_WORDS);
    end
    $display("words %0d of %0d, blocks %0d of %0d, flags cfg_error %b overrun %b fifo_overflow %b block_drop %b",
             words_seen, expect_count, blocks_seen, expect_blocks,
             st_cfg_error, st_overrun, st_fifo_overflow, st_block_drop);
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    foreach (block_matches[b]) block_matches[b] = 0;
    read_vectors();
    if (vectors_ok) begin
      $display("vectors %s: %0d stimulus entries, %0d expected words in %0d blocks",
               vectors, stim_count, expect_count, expect_blocks);
      run();
    end
    $finish;
  end

  task automatic run();
    // Both resets fall just after time zero, so that every asynchronous
    // reset sees an edge from a random start state
    #0.001;
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    #(RESET_NS);
    rst_fe_n = 1'b1;
    #(RESET_NS / 4.0);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    checking = 1'b1;
    @(posedge clk_fe);
    #(FE_DRIVE_NS);

    // The last block ends within one block period of its 128th sample word
    drive_stimulus();
    if (other_errors == 0) begin
      repeat (BLOCK_CYCLES) @(posedge clk_core);
      wait (words_seen >= expect_count);
      repeat (QUIET_CYCLES) @(posedge clk_core);
    end

    // Final flags
    if (st_block_drop !== 1'b1) begin
      $display("BENCH FAIL: st_block_drop is %b at the end, 1 expected", st_block_drop);
      other_errors++;
    end
    if ({st_cfg_error, st_overrun, st_fifo_overflow} !== 3'b000) begin
      $display("BENCH FAIL: cfg_error %b overrun %b fifo_overflow %b at the end, all 0 expected",
               st_cfg_error, st_overrun, st_fifo_overflow);
      other_errors++;
    end
    if (words_seen < expect_count) begin
      $display("BENCH FAIL: %0d of %0d words received", words_seen, expect_count);
      other_errors++;
    end
    if (blocks_seen != expect_blocks) begin
      $display("BENCH FAIL: %0d blocks ended with dm_last, %0d expected", blocks_seen, expect_blocks);
      other_errors++;
    end

    summary();
    if (mismatches == 0 && other_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatched words, %0d other errors", mismatches, other_errors);
    end
  endtask

endmodule
