// ===========================================================================
// fdc_fe_fifo_tb.sv : front-end FIFO with resets at random phases
// ===========================================================================
`timescale 1ns/1ps

module fdc_fe_fifo_tb;

  // Clocks and resets at random phases
  logic clk_core = 1'b0;
  logic clk_fe   = 1'b0;
  logic rst_core_port_n = 1'b1;
  logic rst_fe_port_n   = 1'b1;
  realtime core_half = 6.25;
  realtime fe_half   = 15.625;

  logic        fe_valid = 1'b0;
  logic [96:0] fe_data  = '0;
  logic        rd_valid;
  logic        rd_ready = 1'b0;
  logic [96:0] rd_data;
  logic        fe_clear;
  logic        overflow;
  logic        fe_rst_n;
  logic        fe_core_rst_n;
  logic        rst_n;

  fdc_rst_sync u_fe_rst (.clk(clk_fe), .rst_in_n(rst_fe_port_n), .scan_mode(1'b0), .rst_out_n(fe_rst_n));
  fdc_rst_sync u_fe_core_rst (.clk(clk_fe), .rst_in_n(rst_core_port_n), .scan_mode(1'b0), .rst_out_n(fe_core_rst_n));
  fdc_rst_sync u_core_rst (.clk(clk_core), .rst_in_n(rst_core_port_n), .scan_mode(1'b0), .rst_out_n(rst_n));

  fdc_fe_fifo dut (
    .clk_fe         (clk_fe),
    .fe_rst_n       (fe_rst_n),
    .fe_core_rst_n  (fe_core_rst_n),
    .fe_valid       (fe_valid),
    .fe_data        (fe_data),
    .clk            (clk_core),
    .rst_n          (rst_n),
    .rst_fe_async_n (rst_fe_port_n),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .fe_clear       (fe_clear),
    .overflow       (overflow)
  );

  int seed;
  int errors = 0;
  int unsigned words_before;
  string test;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    core_half = 6.25 * (0.96 + 0.08 * ($urandom % 1000) / 1000.0);
    #(($urandom % 1000) * 0.013);
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    #(($urandom % 1000) * 0.031 + 0.5);
    forever #(fe_half) clk_fe = ~clk_fe;
  end

  // -------------------------------------------------------------------------
  // Writer: words carry a sequence number and the reset epoch
  // -------------------------------------------------------------------------

  int unsigned sent_seq = 0;
  int unsigned epoch = 0;
  int unsigned last_accepted = 0;
  int          write_rate = 100;
  bit          writing = 1'b0;
  int unsigned accepted_count = 0;
  bit          expect_drop = 1'b0;

  // Words are accepted at an edge where the write side is out of reset and
  // the FIFO is not full. The bench tracks this from the ports and the
  // synchronized resets only.
  bit manual = 1'b0;

  always @(negedge clk_fe) begin
    if (manual) begin
    end else if (writing && ($urandom % 100) < write_rate) begin
      sent_seq = sent_seq + 1;
      fe_valid = 1'b1;
      fe_data  = {1'($urandom), 32'($urandom), epoch, sent_seq};
    end else begin
      fe_valid = 1'b0;
      fe_data  = {97{1'bx}};
    end
  end

  // -------------------------------------------------------------------------
  // Reader and scoreboard
  // -------------------------------------------------------------------------

  int read_rate = 100;
  int unsigned got_seq = 0;
  int unsigned got_epoch = 0;
  int unsigned received = 0;
  bit gap_allowed = 1'b0;

  // read_rate 50 stands for the input unit, which takes one word every
  // second core cycle at most
  always @(negedge clk_core) begin
    if (read_rate == 50) begin
      rd_ready = !rd_ready;
    end else begin
      rd_ready = ($urandom % 100) < read_rate;
    end
  end

  always @(posedge clk_core) begin
    if (rd_valid && rd_ready) begin
      int unsigned e;
      int unsigned s;
      e = rd_data[63:32];
      s = rd_data[31:0];
      received++;
      if (s <= got_seq && received > 1) begin
        $display("ERROR %0t: word %0d after %0d (duplicate or reorder)", $time, s, got_seq);
        errors++;
      end else if (e == got_epoch && s != got_seq + 1 && !gap_allowed && received > 1) begin
        $display("ERROR %0t: word %0d after %0d in one epoch (lost)", $time, s, got_seq);
        errors++;
      end
      got_seq = s;
      got_epoch = e;
    end
  end

  // No read is possible while the read side is in reset. A random start
  // state is only cleared at the first edge, so the first two are not judged.
  int core_edges = 0;

  always @(posedge clk_core) begin
    core_edges++;
    if ((!rst_n || fe_clear) && rd_valid && core_edges > 2) begin
      $display("ERROR %0t: rd_valid during reset", $time);
      errors++;
    end
  end

  // Gray pointers change by at most one bit per edge
  logic [3:0] wr_gray_last = 0;
  logic [3:0] rd_gray_last = 0;

  always @(posedge clk_fe) begin
    #0.1;
    if ($countones(dut.wr_gray ^ wr_gray_last) > 1 && fe_rst_n && fe_core_rst_n) begin
      $display("ERROR %0t: write pointer %b -> %b", $time, wr_gray_last, dut.wr_gray);
      errors++;
    end
    wr_gray_last = dut.wr_gray;
  end

  always @(posedge clk_core) begin
    #0.1;
    if ($countones(dut.rd_gray ^ rd_gray_last) > 1 && rst_n && !fe_clear) begin
      $display("ERROR %0t: read pointer %b -> %b", $time, rd_gray_last, dut.rd_gray);
      errors++;
    end
    rd_gray_last = dut.rd_gray;
  end

  // A reset write pointer must reach the read side at least two cycles after
  // the clear, because a real synchronizer may take one edge more or less
  logic [3:0] wr_core_last = 0;
  int clear_cycles = 0;

  always @(posedge clk_core) begin
    #0.1;
    if ($countones(dut.wr_gray_core ^ wr_core_last) > 1 && rst_n && clear_cycles < 2) begin
      $display("ERROR %0t: pointer jump %b -> %b after %0d clear cycles", $time,
               wr_core_last, dut.wr_gray_core, clear_cycles);
      errors++;
    end
    wr_core_last = dut.wr_gray_core;
    clear_cycles = fe_clear ? clear_cycles + 1 : 0;
  end

  // -------------------------------------------------------------------------
  // Phases
  // -------------------------------------------------------------------------

  task automatic settle_and_check(string what);
    int unsigned target;
    writing = 1'b0;
    repeat (40) @(posedge clk_core);
    if (rd_valid) begin
      $display("ERROR %0t: %s: FIFO not drained", $time, what);
      errors++;
    end
    if (got_seq != sent_seq && !expect_drop) begin
      $display("ERROR %0t: %s: last word %0d, sent %0d", $time, what, got_seq, sent_seq);
      errors++;
    end
    expect_drop = 1'b0;
  endtask

  // Reset pulse of 125 ns at a random phase
  task automatic pulse_reset(bit core, bit fe, int extra_ps);
    #(($urandom % 31250) / 1000.0);
    epoch++;
    if (core) rst_core_port_n = 1'b0;
    if (fe) rst_fe_port_n = 1'b0;
    #(125.0 + extra_ps / 1000.0);
    if (core) rst_core_port_n = 1'b1;
    if (fe) rst_fe_port_n = 1'b1;
  endtask

  // Words are discarded while the write side is held: the bench lets the
  // writer run through the reset and only checks order and duplicates for
  // the words around it, then checks that traffic after it arrives whole.
  task automatic reset_in_traffic(bit core, bit fe);
    writing = 1'b1;
    gap_allowed = 1'b0;
    repeat (20 + $urandom % 20) @(posedge clk_fe);
    gap_allowed = 1'b1;
    pulse_reset(core, fe, ($urandom % 2) ? 0 : $urandom % 20000);
    repeat (6) @(posedge clk_fe);
    repeat (8) @(posedge clk_core);
    gap_allowed = 1'b0;
    repeat (60) @(posedge clk_fe);
    settle_and_check(core && fe ? "both resets" : core ? "core reset" : "front-end reset");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "all";
    #0.2;
    rst_core_port_n = 1'b0;
    rst_fe_port_n   = 1'b0;
    #130;
    rst_core_port_n = 1'b1;
    rst_fe_port_n   = 1'b1;
    repeat (5) @(posedge clk_fe);

    // Normal traffic at full front-end rate, reader at full rate
    writing = 1'b1;
    repeat (2000) @(posedge clk_fe);
    settle_and_check("full rate");

    // Normal traffic with the slowest reader, one pop every two core cycles
    read_rate = 50;
    write_rate = 100;
    writing = 1'b1;
    repeat (2000) @(posedge clk_fe);
    settle_and_check("random rate");
    read_rate = 100;
    write_rate = 70;
    if (overflow) begin
      $display("ERROR: overflow in normal traffic");
      errors++;
    end

    // Resets alone and together, at minimum length and random phases
    for (int i = 0; i < 12; i++) begin
      reset_in_traffic(i % 3 != 1, i % 3 != 0);
    end
    if (overflow) begin
      $display("ERROR: overflow set by a reset");
      errors++;
    end

    // A word in the first front-end edges after the release: two are
    // discarded by the reset synchronizer, the third is written
    begin
      int unsigned first_after;
      writing = 1'b0;
      repeat (10) @(posedge clk_fe);
      manual = 1'b1;
      @(negedge clk_fe);
      epoch++;
      rst_fe_port_n = 1'b0;
      #125;
      @(negedge clk_fe);
      rst_fe_port_n = 1'b1;
      first_after = sent_seq + 1;
      words_before = received;
      for (int k = 0; k < 3; k++) begin
        sent_seq = sent_seq + 1;
        fe_valid = 1'b1;
        fe_data  = {1'b0, 32'd0, epoch, sent_seq};
        @(negedge clk_fe);
      end
      fe_valid = 1'b0;
      manual = 1'b0;
      repeat (40) @(posedge clk_core);
      if (got_seq != first_after + 2 || received != words_before + 1) begin
        $display("ERROR: after release got word %0d, expected %0d", got_seq, first_after + 2);
        errors++;
      end
      gap_allowed = 1'b0;
    end

    // Overflow: reader stalled
    words_before = received;
    read_rate = 0;
    writing = 1'b1;
    gap_allowed = 1'b1;
    repeat (20) @(posedge clk_fe);
    writing = 1'b0;
    repeat (4) @(posedge clk_core);
    if (!overflow) begin
      $display("ERROR: no overflow flag");
      errors++;
    end
    read_rate = 100;
    repeat (40) @(posedge clk_core);
    if (received - words_before != 8) begin
      $display("ERROR: %0d words after overflow, expected 8", received - words_before);
      errors++;
    end

    // A front-end reset keeps the flag, a core reset clears it
    pulse_reset(1'b0, 1'b1, 0);
    repeat (10) @(posedge clk_core);
    if (!overflow) begin
      $display("ERROR: front-end reset cleared the overflow flag");
      errors++;
    end
    pulse_reset(1'b1, 1'b0, 0);
    repeat (10) @(posedge clk_core);
    if (overflow) begin
      $display("ERROR: core reset left the overflow flag");
      errors++;
    end

    // Traffic after everything
    gap_allowed = 1'b1;
    writing = 1'b1;
    repeat (3) @(posedge clk_fe);
    repeat (8) @(posedge clk_core);
    gap_allowed = 1'b0;
    repeat (300) @(posedge clk_fe);
    settle_and_check("final traffic");

    $display("words received %0d", received);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
