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

  // -------------------------------------------------------------------------
  // Front-end reset with skewed clears
  // -------------------------------------------------------------------------

  // The reset tree reaches the write side's flops at different times. Each
  // case clears one group of them clear_skew before a clk_fe edge and the
  // rest, through rst_fe_n, clear_skew after it, or the rest first and the
  // group last. fe_valid is high at that edge and the core reset stays
  // released, so the flag must stay low.
  realtime clear_skew = 0.020;
  realtime core_guard = 0.150;

  // Group bits: stage[1], stage[0] of the read pointer synchronizer, then
  // wr_gray and wr_bin
  logic [15:0] held_value;

  int         skew_cases [2] = '{0, 0};
  int         skew_hits  [2] = '{0, 0};
  bit [127:0] skew_states[2] = '{'0, '0};
  int         misses_shown = 0;

  // Flag monitor
  bit skew_watch = 1'b0;
  bit flag_seen  = 1'b0;

  always @(negedge clk_core) begin
    if (skew_watch && overflow) flag_seen = 1'b1;
  end

  // Core clock phase
  realtime core_rise   = 0.0;
  realtime core_period = 0.0;
  int      fe_rises    = 0;

  always @(posedge clk_core) begin
    core_period = $realtime - core_rise;
    core_rise   = $realtime;
  end

  always @(posedge clk_fe) fe_rises++;

  function automatic logic [3:0] gray(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] write_side();
    return {dut.u_rd_gray_sync.stage[1], dut.u_rd_gray_sync.stage[0], dut.wr_gray, dut.wr_bin};
  endfunction

  // The case edge is kept clear of clk_core edges. Otherwise the read side
  // can sample a partly cleared write pointer before the reset pin moves,
  // and the pointer jump check above, which assumes one reset time, fires.
  function automatic bit clear_of_core(realtime edge_time);
    realtime phase;
    phase = edge_time - core_rise;
    phase = phase - core_period * $floor(phase / core_period);
    return phase > core_guard && core_period - phase > core_guard;
  endfunction

  task automatic push_words(int unsigned count);
    for (int unsigned i = 0; i < count; i++) begin
      @(negedge clk_fe);
      sent_seq = sent_seq + 1;
      fe_valid = 1'b1;
      fe_data  = {1'b0, 32'd0, epoch, sent_seq};
    end
    @(negedge clk_fe);
    fe_valid = 1'b0;
    fe_data  = {97{1'bx}};
  endtask

  task automatic hold_group(logic [15:0] group);
    if (group[3:0] != 0)   force dut.wr_bin = held_value[3:0];
    if (group[7:4] != 0)   force dut.wr_gray = held_value[7:4];
    if (group[11:8] != 0)  force dut.u_rd_gray_sync.stage[0] = held_value[11:8];
    if (group[15:12] != 0) force dut.u_rd_gray_sync.stage[1] = held_value[15:12];
  endtask

  // Called with the write side in reset, so zero is the value the flops hold
  task automatic clear_group(logic [15:0] group);
    if (group[3:0] != 0) begin
      release dut.wr_bin;
      dut.wr_bin = '0;
    end
    if (group[7:4] != 0) begin
      release dut.wr_gray;
      dut.wr_gray = '0;
    end
    if (group[11:8] != 0) begin
      release dut.u_rd_gray_sync.stage[0];
      dut.u_rd_gray_sync.stage[0] = '0;
    end
    if (group[15:12] != 0) begin
      release dut.u_rd_gray_sync.stage[1];
      dut.u_rd_gray_sync.stage[1] = '0;
    end
  endtask

  // Core reset of minimum length to clear the flag
  task automatic clear_flag();
    @(negedge clk_fe);
    epoch++;
    rst_core_port_n = 1'b0;
    #125;
    @(negedge clk_fe);
    rst_core_port_n = 1'b1;
    repeat (4) @(posedge clk_fe);
    repeat (4) @(posedge clk_core);
    if (overflow) begin
      $display("ERROR %0t: core reset left the overflow flag", $time);
      errors++;
    end
    flag_seen = 1'b0;
  endtask

  task automatic skew_case(logic [3:0] write_pointer, int unsigned held, bit group_late,
                           logic [15:0] group);
    logic [3:0]  read_pointer;
    logic [15:0] state;
    logic [15:0] expected;
    int unsigned words_before;
    int          tries;
    int          rises;
    string       order;

    if (group_late) order = "last";
    else order = "first";

    // Words read through, then words held with the reader stalled
    read_pointer = write_pointer - 4'(held);
    words_before = received;
    read_rate = 100;
    push_words(read_pointer);
    repeat (12) @(posedge clk_core);
    repeat (3) @(posedge clk_fe);
    if (received - words_before != read_pointer) begin
      $display("ERROR %0t: %0d of %0d words read before the reset", $time,
               received - words_before, read_pointer);
      errors++;
    end
    read_rate = 0;
    repeat (2) @(posedge clk_core);
    push_words(held);
    repeat (2) @(posedge clk_fe);

    state    = write_side();
    expected = {gray(read_pointer), gray(read_pointer), gray(write_pointer), write_pointer};
    if (state !== expected) begin
      $display("ERROR %0t: write side %h, expected %h", $time, state, expected);
      errors++;
    end

    tries = 0;
    while (!clear_of_core($realtime + 2 * fe_half) && tries < 20) begin
      @(posedge clk_fe);
      tries++;
    end
    if (tries == 20) begin
      $display("ERROR %0t: no clk_fe edge clear of clk_core", $time);
      errors++;
    end

    // Skewed clears around the edge
    @(negedge clk_fe);
    sent_seq = sent_seq + 1;
    fe_valid = 1'b1;
    fe_data  = {1'b0, 32'd0, epoch, sent_seq};
    rises    = fe_rises;
    #(fe_half - clear_skew);
    epoch++;
    if (group_late) begin
      held_value = state & group;
      hold_group(group);
      rst_fe_port_n = 1'b0;
      #(2 * clear_skew);
      clear_group(group);
    end else begin
      held_value = state & ~group;
      hold_group(group);
      #(2 * clear_skew);
      rst_fe_port_n = 1'b0;
      #0.001;
      clear_group(group);
    end
    if (fe_rises != rises + 1 || write_side() !== '0) begin
      $display("ERROR %0t: clears missed the edge (%0d edges, write side %h)", $time,
               fe_rises - rises, write_side());
      errors++;
    end

    // Reset of minimum length, then wait for the flag to cross
    @(negedge clk_fe);
    fe_valid = 1'b0;
    fe_data  = {97{1'bx}};
    #(125.0 - fe_half);
    @(negedge clk_fe);
    rst_fe_port_n = 1'b1;
    repeat (4) @(posedge clk_fe);

    skew_cases[group_late]++;
    if (flag_seen) begin
      skew_hits[group_late]++;
      skew_states[group_late][{write_pointer, 3'(held)}] = 1'b1;
      errors++;
      if (misses_shown < 8) begin
        $display("ERROR %0t: overflow after a front-end reset: write pointer %0d, %0d words held, group %h cleared %s",
                 $time, write_pointer, held, group, order);
      end
      misses_shown++;
      clear_flag();
    end
  endtask

  task automatic reset_skew_test();
    logic [15:0] live;
    logic [15:0] group;
    logic [3:0]  read_pointer;
    bit          skip;

    manual = 1'b1;
    gap_allowed = 1'b0;

    // Control: the ninth word with the reader stalled sets the flag
    read_rate = 0;
    repeat (2) @(posedge clk_core);
    push_words(8);
    repeat (6) @(posedge clk_core);
    if (overflow) begin
      $display("ERROR %0t: control: flag set with eight words held", $time);
      errors++;
    end
    push_words(1);
    repeat (6) @(posedge clk_core);
    if (!overflow) begin
      $display("ERROR %0t: control: the ninth word did not set the flag", $time);
      errors++;
    end else begin
      $display("reset_skew: control: the ninth word set the flag");
    end
    clear_flag();
    skew_watch = 1'b1;

    // Every state that is not full, both orders. Clearing a flop that is
    // already zero changes nothing, so groups are taken from the set bits:
    // every subset of the bits that full compares, then whole registers.
    for (int write_pointer = 0; write_pointer < 16; write_pointer++) begin
      for (int held = 0; held < 8; held++) begin
        read_pointer = 4'(write_pointer - held);
        live = {gray(read_pointer), gray(read_pointer), gray(4'(write_pointer)), 4'(write_pointer)};
        for (int group_late = 0; group_late < 2; group_late++) begin
          for (int bits = 0; bits < 256; bits++) begin
            group = {4'(bits >> 4), 4'b0, 4'(bits), 4'b0};
            if ((group & ~live) == 0) begin
              skew_case(4'(write_pointer), held, group_late[0], group);
            end
          end
          for (int registers = 0; registers < 16; registers++) begin
            group = '0;
            skip  = !registers[0] && !registers[2];
            for (int r = 0; r < 4; r++) begin
              if (registers[r]) begin
                group[4*r +: 4] = live[4*r +: 4];
                skip |= live[4*r +: 4] == 0;
              end
            end
            if (!skip) begin
              skew_case(4'(write_pointer), held, group_late[0], group);
            end
          end
        end
      end
    end

    $display("reset_skew: group cleared first: %0d cases, %0d set the flag, in %0d of 128 states",
             skew_cases[0], skew_hits[0], $countones(skew_states[0]));
    $display("reset_skew: group cleared last:  %0d cases, %0d set the flag, in %0d of 128 states",
             skew_cases[1], skew_hits[1], $countones(skew_states[1]));
    $display("reset_skew: %0d cases, %0d set the flag, in %0d of 128 states for either order",
             skew_cases[0] + skew_cases[1], skew_hits[0] + skew_hits[1],
             $countones(skew_states[0] | skew_states[1]));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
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
    if (test == "reset_skew") reset_skew_test();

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
    if ($test$plusargs("test=reset_skew")) #40ms;
    else #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
