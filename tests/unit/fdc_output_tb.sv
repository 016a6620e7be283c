// ===========================================================================
// fdc_output_tb.sv : output reads, FIFO, skid buffer and overrun
// ===========================================================================
`timescale 1ns/1ps

module fdc_output_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #6.25 clk = ~clk;

  int errors = 0;
  int seed;
  string test;
  bit    long_stall = 0;

  logic         out_block_ready = 1'b0;
  logic         out_block_half = 1'b0;
  logic         load_start = 1'b0;
  logic         load_bank_half = 1'b0;
  logic         out_busy;
  logic         out_overrun;
  logic [3:0]   out_rd_en;
  logic [35:0]  out_rd_addr;
  logic         out_rd_grant = 1'b0;
  logic [127:0] bank_rd_data;
  logic         dm_valid;
  logic         dm_ready = 1'b0;
  logic [31:0]  dm_data;
  logic         dm_last;

  fdc_output dut (.*);

  // -------------------------------------------------------------------------
  // Banks: reads return two cycles after the request
  // -------------------------------------------------------------------------

  logic [31:0]  bank [4][512];
  logic [127:0] read_stage [2];
  int           grant_rate = 50;

  always @(negedge clk) begin
    out_rd_grant = ($urandom % 100) < grant_rate;
  end

  always @(posedge clk) begin
    logic [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    for (int b = 0; b < 4; b++) begin
      if (out_rd_en[b]) word[32*b +: 32] = bank[b][out_rd_addr[9*b +: 9]];
    end
    if (out_rd_en != 0 && !out_rd_grant) begin
      $display("ERROR %0t: read without grant", $time);
      errors++;
    end
    if ($countones(out_rd_en) > 1) begin
      $display("ERROR %0t: two banks read at once", $time);
      errors++;
    end
    read_stage[0] <= word;
    read_stage[1] <= read_stage[0];
  end

  assign bank_rd_data = read_stage[1];

  // -------------------------------------------------------------------------
  // Blocks
  // -------------------------------------------------------------------------

  typedef struct {
    logic [31:0] words [128];
    bit          deadline;
  } block_t;

  block_t blocks [$];
  int     head = 0;
  int     made = 0;

  function automatic void fill_half(logic half);
    for (int n = 0; n < 256; n++) begin
      logic [7:0] e;
      e = 8'(n);
      for (int r = 0; r < 4; r++) begin
        bank[({e[0], ^e} + r) % 4][{half, 2'(r), e[7:2]}] = $urandom;
      end
    end
  endfunction

  // Load of block k into half k mod 2: the deadline of block k - 2, then
  // new contents a few cycles later, as the loader would write them
  task automatic load_block(int k);
    @(negedge clk);
    load_start = 1'b1;
    load_bank_half = 1'(k % 2);
    if (k >= 2 && k - 2 - head_offset >= 0 && k - 2 - head_offset < blocks.size()) begin
      blocks[k - 2 - head_offset].deadline = 1;
    end
    @(negedge clk);
    load_start = 1'b0;
    repeat (3) @(negedge clk);
    fill_half(1'(k % 2));
  endtask

  task automatic finish_block(int k);
    block_t b;
    for (int i = 0; i < 128; i++) begin
      logic [7:0] e;
      e = 8'(128 + i);
      b.words[i] = bank[{e[0], ^e}][{1'(k % 2), 2'b00, e[7:2]}];
    end
    b.deadline = 0;
    blocks.push_back(b);
    @(negedge clk);
    out_block_ready = 1'b1;
    out_block_half = 1'(k % 2);
    @(negedge clk);
    out_block_ready = 1'b0;
  endtask

  int head_offset = 0;

  // -------------------------------------------------------------------------
  // Stream checks
  // -------------------------------------------------------------------------

  int  ready_rate = 100;
  bit  stall = 0;
  int  word_index = 0;
  int  zeros = 0;
  int  zero_blocks = 0;
  int  overruns = 0;
  int  received_blocks = 0;
  bit  block_zeroed = 0;
  logic [33:0] held_word;
  bit  was_stalled = 0;

  always @(negedge clk) begin
    dm_ready = !stall && (($urandom % 100) < ready_rate);
  end

  always @(posedge clk) begin
    if (rst_n && out_overrun) overruns++;
    if (rst_n && was_stalled && held_word != {dm_valid, dm_last, dm_data}) begin
      $display("ERROR %0t: output changed while stalled", $time);
      errors++;
    end
    was_stalled = dm_valid && !dm_ready && rst_n;
    held_word = {dm_valid, dm_last, dm_data};
    if (rst_n && dm_valid && dm_ready && !long_stall) begin
      logic [31:0] expected;
      if (blocks.size() == 0) begin
        $display("ERROR %0t: word with no block", $time);
        errors++;
      end else begin
        expected = blocks[0].words[word_index];
        if (dm_data == 32'd0 && expected != 32'd0) begin
          zeros++;
          block_zeroed = 1;
          if (!blocks[0].deadline) begin
            $display("ERROR %0t: zero word %0d before the deadline", $time, word_index);
            errors++;
          end
        end else if (dm_data != expected || block_zeroed) begin
          $display("ERROR %0t: block %0d word %0d is %h, expected %h%s", $time, received_blocks, word_index,
                   dm_data, expected, block_zeroed ? " or zero" : "");
          errors++;
        end
        if (dm_last != (word_index == 127)) begin
          $display("ERROR %0t: dm_last %b at word %0d", $time, dm_last, word_index);
          errors++;
        end
        word_index++;
        if (word_index == 128) begin
          word_index = 0;
          received_blocks++;
          zero_blocks += block_zeroed;
          block_zeroed = 0;
          void'(blocks.pop_front());
          head_offset++;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Skid buffer checks
  // -------------------------------------------------------------------------

  // The stream outputs come from registers, so they must not move between
  // edges when dm_ready changes
  logic [33:0] edge_word;

  always @(posedge clk) begin
    #1;
    edge_word = {dm_valid, dm_last, dm_data};
  end

  always @(negedge clk) begin
    #1;
    if (rst_n && {dm_valid, dm_last, dm_data} != edge_word) begin
      $display("ERROR %0t: stream output changed after dm_ready moved", $time);
      errors++;
    end
  end

  // The stream word also holds while dm_valid is low, so that the pins do
  // not toggle between blocks
  logic [32:0] idle_word;
  bit          idle_seen = 0;

  always @(posedge clk) begin
    if (rst_n && idle_seen && !dm_valid && {dm_last, dm_data} != idle_word) begin
      $display("ERROR %0t: stream word changed while dm_valid was low", $time);
      errors++;
    end
    idle_seen = rst_n && !dm_valid;
    idle_word = {dm_last, dm_data};
  end

  // A word that waits in the FIFO or the skid register is sent in the cycle
  // after the previous one is taken
  bit  words_waiting = 0;
  bit  taken = 0;
  bit  skid_taken = 0;
  int  ready_drops = 0;
  int  skid_full = 0;
  int  skid_stalls = 0;
  int  back_to_back = 0;
  int  skid_back_to_back = 0;

  always @(posedge clk) begin
    if (rst_n && taken && words_waiting && !dm_valid) begin
      $display("ERROR %0t: bubble with a word waiting", $time);
      errors++;
    end
    if (rst_n && taken && dm_valid && dm_ready) begin
      back_to_back++;
      if (skid_taken) skid_back_to_back++;
    end
    if (rst_n && dm_valid && !dm_ready && taken) ready_drops++;
    if (rst_n && dut.skid_valid) skid_full++;
    if (rst_n && dut.skid_valid && !dm_ready) skid_stalls++;
    skid_taken = rst_n && dut.skid_valid && dm_ready;
    taken = rst_n && dm_valid && dm_ready;
    words_waiting = dut.skid_valid || dut.fifo_count != 0;
  end

  // dm_valid low in reset and in the first cycle after it
  bit reset_seen = 0;
  always @(posedge clk) begin
    if ((!rst_n || reset_seen) && dm_valid) begin
      $display("ERROR %0t: dm_valid in or right after reset", $time);
      errors++;
    end
    reset_seen = !rst_n;
  end

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  int period = 700;
  int lost_blocks = 0;
  int total_made = 0;

  task automatic run_blocks(int count);
    for (int i = 0; i < count; i++) begin
      fork
        load_block(made);
        begin
          repeat (period - 1) @(posedge clk);
        end
        begin
          repeat (period / 2) @(posedge clk);
          finish_block(made);
        end
      join
      made++;
      total_made++;
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    blocks.delete();
    word_index = 0;
    block_zeroed = 0;
    made = 0;
    head_offset = 0;
    rst_n = 1'b1;
  endtask

  task automatic run_mixed();
    // Ready held high, then random backpressure: no overrun
    run_blocks(4);
    ready_rate = 30;
    run_blocks(6);
    grant_rate = 20;
    ready_rate = 70;
    run_blocks(4);
    grant_rate = 50;
    if (overruns != 0 || zeros != 0) begin
      $display("ERROR: overrun without a stall");
      errors++;
    end

    // Every read granted and dm_ready high in half the cycles: the skid
    // register fills and drains back to back
    grant_rate = 100;
    ready_rate = 50;
    run_blocks(4);
    grant_rate = 50;
    if (overruns != 0 || zeros != 0) begin
      $display("ERROR: overrun without a stall");
      errors++;
    end

    // A stall of two and a half block periods: the block overruns
    stall = 1;
    run_blocks(3);
    repeat (period / 2) @(posedge clk);
    stall = 0;
    ready_rate = 100;
    run_blocks(3);
    if (overruns == 0 || zeros == 0) begin
      $display("ERROR: no overrun after a long stall");
      errors++;
    end

    // A stall of six periods: blocks queue, older ones are sent as zeros
    ready_rate = 50;
    stall = 1;
    run_blocks(6);
    stall = 0;
    run_blocks(8);

    // Core reset in the middle of a block
    ready_rate = 5;
    run_blocks(1);
    if (word_index == 0 || blocks.size() == 0) begin
      $display("ERROR: reset not in the middle of a block");
      errors++;
    end
    lost_blocks = blocks.size();
    core_reset();
    ready_rate = 100;
    run_blocks(3);
    repeat (3 * period) @(posedge clk);

    if (blocks.size() != 0 || word_index != 0) begin
      $display("ERROR: %0d blocks and %0d words left", blocks.size(), word_index);
      errors++;
    end
    if (received_blocks != total_made - lost_blocks) begin
      $display("ERROR: %0d blocks received of %0d", received_blocks, total_made - lost_blocks);
      errors++;
    end
    if (out_busy) begin
      $display("ERROR: output busy at the end");
      errors++;
    end
    $display("blocks %0d, zero words %0d in %0d blocks, overrun pulses %0d", received_blocks, zeros, zero_blocks, overruns);
    $display("ready drops %0d, skid full %0d (%0d stalled), back to back %0d (%0d from the skid)",
             ready_drops, skid_full, skid_stalls, back_to_back, skid_back_to_back);
    if (ready_drops == 0 || skid_stalls == 0 || back_to_back == 0 || skid_back_to_back == 0) begin
      $display("ERROR: skid buffer cases not all reached");
      errors++;
    end
    if (overruns != zeros) begin
      $display("ERROR: %0d overrun pulses for %0d zero words", overruns, zeros);
      errors++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Long stall
  // -------------------------------------------------------------------------

  // At most 255 finished blocks wait. A block that finishes at the limit
  // displaces a waiting zero-filled block, so min(N, 255) blocks are sent
  // after a stall over N blocks, the two newest last with their own words.
  localparam int QUEUE_LIMIT = 255;

  int stall_blocks     = 0;
  int expected_blocks  = 0;
  int sent_blocks      = 0;
  int sent_word        = 0;
  bit sent_zeroed      = 0;
  int own_words        = 0;
  int zero_words       = 0;
  int long_errors      = 0;

  function automatic void long_error(string message);
    errors++;
    long_errors++;
    if (long_errors <= 20) $display("ERROR %0t: %s", $time, message);
  endfunction

  // Block 0 is read into the FIFO before its deadline passes, so the first
  // block sent may open with its own words. Every later word of an old
  // block must be zero.
  always @(posedge clk) begin
    if (long_stall && rst_n && dm_valid && dm_ready) begin
      int          newest;
      logic [31:0] expected;
      newest = sent_blocks - (expected_blocks - 2);
      if (sent_blocks >= expected_blocks) begin
        long_error($sformatf("block %0d word %0d sent after the %0d expected blocks",
                             sent_blocks, sent_word, expected_blocks));
      end else if (newest >= 0) begin
        expected = blocks[stall_blocks - 2 + newest].words[sent_word];
        if (dm_data != expected) begin
          long_error($sformatf("block %0d (made as %0d) word %0d is %h, expected %h", sent_blocks,
                               stall_blocks - 2 + newest, sent_word, dm_data, expected));
        end
      end else begin
        expected = blocks[0].words[sent_word];
        if (dm_data == 32'd0) begin
          zero_words++;
          sent_zeroed = 1;
        end else if (sent_blocks == 0 && !sent_zeroed && dm_data == expected) begin
          own_words++;
        end else begin
          long_error($sformatf("block %0d word %0d is %h, expected zero", sent_blocks, sent_word, dm_data));
        end
      end
      if (dm_last != (sent_word == 127)) begin
        long_error($sformatf("block %0d dm_last %b at word %0d", sent_blocks, dm_last, sent_word));
      end
      sent_word++;
      if (sent_word == 128) begin
        sent_word = 0;
        sent_zeroed = 0;
        sent_blocks++;
      end
    end
  end

  task automatic run_long_stall();
    int drain_limit;
    int drain_cycles;
    if (!$value$plusargs("blocks=%d", stall_blocks) || stall_blocks < 3) begin
      $display("ERROR: long_stall needs +blocks=N with N of 3 or more");
      errors++;
      return;
    end
    expected_blocks = stall_blocks < QUEUE_LIMIT ? stall_blocks : QUEUE_LIMIT;
    long_stall = 1;

    // Stall over every block at a short period
    stall = 1;
    ready_rate = 100;
    period = 300;
    run_blocks(stall_blocks);
    repeat (period) @(posedge clk);
    if (dm_valid !== 1'b1 || sent_blocks != 0 || sent_word != 0) begin
      $display("ERROR: stream not held by the stall");
      errors++;
    end

    // Release and drain
    stall = 0;
    drain_limit = 256 * (expected_blocks + 4);
    drain_cycles = 0;
    while (out_busy && drain_cycles < drain_limit) begin
      @(posedge clk);
      drain_cycles++;
    end
    repeat (period) @(posedge clk);
    if (out_busy) begin
      $display("ERROR: output still busy %0d cycles after the stall", drain_cycles);
      errors++;
    end

    if (sent_blocks != expected_blocks || sent_word != 0) begin
      $display("ERROR: %0d blocks and %0d words sent, expected %0d blocks", sent_blocks, sent_word, expected_blocks);
      errors++;
    end
    if (overruns == 0) begin
      $display("ERROR: no overrun pulse after the stall");
      errors++;
    end
    $display("long stall over %0d blocks: %0d blocks sent of %0d expected, %0d own and %0d zero words in old blocks, overrun pulses %0d, drain %0d cycles",
             stall_blocks, sent_blocks, expected_blocks, own_words, zero_words, overruns, drain_cycles);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "all";
    void'($urandom(seed));
    #0.2;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    fill_half(0);
    fill_half(1);

    if (test == "all") begin
      run_mixed();
    end else if (test == "long_stall") begin
      run_long_stall();
    end else begin
      $display("ERROR: unknown test %s", test);
      errors++;
    end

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
