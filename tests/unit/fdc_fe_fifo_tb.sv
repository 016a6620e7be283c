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

  // The pin may reach the read side's synchronizer later than the write
  // side's, by up to the 10.0 ns bound on the reset paths
  logic rst_fe_late_n   = 1'b1;
  bit   late_read_reset = 1'b0;
  wire  rst_fe_read_n   = late_read_reset ? rst_fe_late_n : rst_fe_port_n;

  // One stretched low phase of clk_core, which sets the clock phase
  realtime core_stretch = 0;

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
    .rst_fe_async_n (rst_fe_read_n),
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
    forever begin
      #(core_half) clk_core = ~clk_core;
      if (!clk_core && core_stretch > 0) begin
        #(core_stretch);
        core_stretch = 0;
      end
    end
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

  // A parity request sets rd_ready at the next edge, and the toggling goes
  // on from there
  bit read_parity_request = 1'b0;
  bit read_parity         = 1'b0;

  // read_rate 50 stands for the input unit, which takes one word every
  // second core cycle at most
  always @(negedge clk_core) begin
    if (read_parity_request) begin
      rd_ready = read_parity;
      read_parity_request = 1'b0;
    end else if (read_rate == 50) begin
      rd_ready = !rd_ready;
    end else begin
      rd_ready = ($urandom % 100) < read_rate;
    end
  end

  // Words taken during a reset_write case
  bit          case_active = 1'b0;
  int unsigned taken_seq  [$];
  realtime     taken_time [$];
  logic [2:0]  taken_slot [$];

  always @(posedge clk_core) begin
    if (rd_valid && rd_ready) begin
      int unsigned e;
      int unsigned s;
      e = rd_data[63:32];
      s = rd_data[31:0];
      received++;
      if (case_active) begin
        taken_seq.push_back(s);
        taken_time.push_back($realtime);
        taken_slot.push_back(dut.rd_bin[2:0]);
      end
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
  // the clear, because a real synchronizer may take one edge more or less.
  // A late read-side reset takes one of the two cycles, so those cases
  // require one.
  logic [3:0] wr_core_last = 0;
  int clear_cycles = 0;
  int clear_margin = 2;

  always @(posedge clk_core) begin
    #0.1;
    if ($countones(dut.wr_gray_core ^ wr_core_last) > 1 && rst_n && clear_cycles < clear_margin) begin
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
  // released, so the flag must stay low. In a full FIFO with the group
  // cleared first, the pin falls after that edge, so the word there may
  // count as a discard and the flag may be set.
  int skew_discards = 0;
  realtime clear_skew = 0.020;
  realtime core_guard = 0.150;

  // Group bits: stage[1], stage[0] of the read pointer synchronizer, then
  // wr_gray and wr_bin
  logic [15:0] held_value;

  int         skew_cases [2] = '{0, 0};
  int         skew_hits  [2] = '{0, 0};
  bit [143:0] skew_states[2] = '{'0, '0};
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
    if (flag_seen && held == 8 && !group_late) begin
      skew_discards++;
      clear_flag();
    end else if (flag_seen) begin
      skew_hits[group_late]++;
      skew_states[group_late][9 * write_pointer + held] = 1'b1;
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

    // Every pointer state, both orders. Clearing a flop that is already
    // zero changes nothing, so groups are taken from the set bits: every
    // subset of the bits that full compares, then whole registers.
    for (int write_pointer = 0; write_pointer < 16; write_pointer++) begin
      for (int held = 0; held <= 8; held++) begin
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

    $display("reset_skew: group cleared first: %0d cases, %0d set the flag, in %0d of 144 states",
             skew_cases[0], skew_hits[0], $countones(skew_states[0]));
    $display("reset_skew: group cleared last:  %0d cases, %0d set the flag, in %0d of 144 states",
             skew_cases[1], skew_hits[1], $countones(skew_states[1]));
    $display("reset_skew: full FIFO, group cleared first: %0d cases set the flag at a word out of reset",
             skew_discards);
    $display("reset_skew: %0d cases, %0d set the flag, in %0d of 144 states for either order",
             skew_cases[0] + skew_cases[1], skew_hits[0] + skew_hits[1],
             $countones(skew_states[0] | skew_states[1]));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // Words around a front-end reset
  // -------------------------------------------------------------------------

  // Each word is classed at the clk_fe edge that takes it, from the ports
  // and the bench's view of the synchronized resets. The landing word is
  // the one at the edge where the reset lands. It may be written or not,
  // but may only reach the core after every word accepted before it.
  typedef enum {ACCEPTED, HELD, DISCARDED, LANDING, AFTER} word_class_t;

  word_class_t word_class [int unsigned];
  int unsigned landing_seq   = 0;
  realtime     landing_time  = 0;
  bit          full_expected = 1'b0;
  realtime     clear_rise    = 0;

  always @(posedge clk_fe) begin
    if (case_active && fe_valid) begin
      int unsigned s;
      word_class_t kind;
      s = fe_data[31:0];
      if (s == landing_seq) begin
        kind = LANDING;
        landing_time = $realtime;
      end else if (!(fe_rst_n && fe_core_rst_n)) begin
        kind = HELD;
      end else if (landing_seq != 0 && s > landing_seq) begin
        kind = AFTER;
      end else if (full_expected) begin
        kind = DISCARDED;
      end else begin
        kind = ACCEPTED;
      end
      word_class[s] = kind;
    end
  end

  always @(posedge fe_clear) begin
    if (landing_seq != 0) clear_rise = $realtime;
  end

  // Error counts by sub-case and clock, to limit the messages shown
  string clock_name;
  int    errors_shown [string];

  function automatic void case_error(string group, string message);
    string key;
    key = {group, " ", clock_name};
    errors++;
    if (!errors_shown.exists(key)) errors_shown[key] = 0;
    if (errors_shown[key] < 6) begin
      $display("ERROR %0t: reset_write: %s at %s: %s", $time, group, clock_name, message);
    end
    errors_shown[key]++;
  endfunction

  function automatic void drive_word();
    sent_seq = sent_seq + 1;
    fe_valid = 1'b1;
    fe_data  = {1'b0, 32'($urandom), epoch, sent_seq};
  endfunction

  function automatic void drive_idle();
    fe_valid = 1'b0;
    fe_data  = {97{1'bx}};
  endfunction

  // Shift every later clk_core rise to edge_time + phase, modulo the period
  task automatic align_core(realtime edge_time, realtime phase);
    realtime period;
    realtime shift;
    period = 2 * core_half;
    shift  = edge_time + phase - core_rise;
    shift  = shift - period * $floor(shift / period);
    core_stretch = shift;
  endtask

  // Time from edge_time to the next clk_core rise
  task automatic check_phase(string group, realtime edge_time, realtime phase);
    realtime measured;
    @(posedge clk_core);
    measured = $realtime - edge_time;
    if (measured < phase - 0.002 || measured > phase + 0.002) begin
      case_error(group, $sformatf("clk_core rose %0.3f ns after the landing edge, expected %0.3f",
                                  measured, phase));
    end
  endtask

  task automatic start_case();
    word_class.delete();
    taken_seq.delete();
    taken_time.delete();
    taken_slot.delete();
    landing_seq   = 0;
    landing_time  = 0;
    full_expected = 1'b0;
    clear_rise    = 0;
    rst_fe_late_n   = 1'b1;
    late_read_reset = 1'b0;
    clear_margin    = 2;
    case_active   = 1'b1;
  endtask

  // Front-end reset and release, so that the write pointer starts at slot 0
  task automatic front_end_pulse();
    @(negedge clk_fe);
    epoch++;
    rst_fe_port_n = 1'b0;
    repeat (5) @(negedge clk_fe);
    rst_fe_port_n = 1'b1;
    repeat (4) @(posedge clk_fe);
  endtask

  task automatic pin_pulse(realtime delay, realtime hold, realtime read_delay);
    #(delay);
    epoch++;
    rst_fe_port_n = 1'b0;
    fork
      begin
        #(read_delay);
        rst_fe_late_n = 1'b0;
        #(hold);
        rst_fe_late_n = 1'b1;
      end
    join_none
    #(hold);
    rst_fe_port_n = 1'b1;
  endtask

  // Words on every edge until 16 edges after the release of the pin
  task automatic stream_through_reset();
    int edges_after;
    edges_after = 0;
    while (edges_after < 16) begin
      @(negedge clk_fe);
      drive_word();
      if (rst_fe_port_n) edges_after++;
    end
    @(negedge clk_fe);
    drive_idle();
    repeat (40) @(posedge clk_core);
    case_active     = 1'b0;
    late_read_reset = 1'b0;
    clear_margin    = 2;
  endtask

  // Every word taken must have been accepted before the reset, in order and
  // without a gap, and the words accepted after the release must follow
  // whole. Returns the number of words taken between the landing edge and
  // the clear of the read side, and among those the reads of slot 0.
  task automatic check_taken(string group, output int window_reads, output int window_slot0,
                             output int window_late_slot0);
    int unsigned words_before_reset [$];
    int unsigned words_after_release [$];
    int          next_before;
    int          next_after;
    bit          landed;
    int unsigned s;
    int          found [$];

    next_before  = 0;
    next_after   = 0;
    landed       = 1'b0;
    window_reads      = 0;
    window_slot0      = 0;
    window_late_slot0 = 0;

    if (rd_valid) case_error(group, "FIFO not drained at the end of the case");
    if (landing_time == 0 || clear_rise == 0) begin
      case_error(group, "no landing edge or no clear of the read side");
    end

    foreach (word_class[w]) begin
      if (word_class[w] == ACCEPTED) words_before_reset.push_back(w);
      if (word_class[w] == AFTER)    words_after_release.push_back(w);
    end

    foreach (taken_seq[i]) begin
      s = taken_seq[i];
      if (taken_time[i] > landing_time && taken_time[i] <= clear_rise) begin
        window_reads++;
        if (taken_slot[i] == 0) window_slot0++;
        if (taken_slot[i] == 0 && taken_time[i] > landing_time + 2 * fe_half) window_late_slot0++;
      end
      if (!word_class.exists(s)) begin
        case_error(group, $sformatf("word %0d taken, not sent in this case", s));
        continue;
      end
      case (word_class[s])
        HELD: begin
          case_error(group, $sformatf("word %0d taken, driven while the reset held the write side", s));
        end
        DISCARDED: begin
          case_error(group, $sformatf("word %0d taken, sent while the FIFO was full", s));
        end
        LANDING: begin
          if (landed || next_after > 0 || next_before != words_before_reset.size()) begin
            case_error(group, $sformatf("landing word %0d taken with %0d words accepted before it unread",
                                        s, words_before_reset.size() - next_before));
          end
          landed = 1'b1;
        end
        ACCEPTED: begin
          found = words_before_reset.find_first_index(x) with (x == s);
          if (landed || next_after > 0 || next_before >= words_before_reset.size() || words_before_reset[next_before] != s) begin
            case_error(group, $sformatf("word %0d taken out of place", s));
          end
          next_before = found[0] + 1;
        end
        AFTER: begin
          found = words_after_release.find_first_index(x) with (x == s);
          if (next_after >= words_after_release.size() || words_after_release[next_after] != s) begin
            case_error(group, $sformatf("word %0d after the release taken out of place", s));
          end
          next_after = found[0] + 1;
        end
      endcase
    end

    if (next_after != words_after_release.size() || words_after_release.size() == 0) begin
      case_error(group, $sformatf("%0d of %0d words accepted after the release were taken",
                                  next_after, words_after_release.size()));
    end
  endtask

  // Slots 0 to 5 at a low rate, then words on every edge from slot 6 on.
  // The ninth word is written to slot 0, and the pin falls offset before
  // the edge after the tenth word (consecutive 4) or the ninth (3).
  task automatic traffic_case(string group_name, int consecutive, realtime read_delay,
                              realtime phase, realtime offset, realtime hold, bit parity,
                              output int window_slot0, output int window_late_slot0);
    realtime edge_time;
    int      window_reads;

    start_case();
    read_rate = 50;
    front_end_pulse();

    for (int i = 0; i < 6; i++) begin
      @(negedge clk_fe);
      drive_word();
      @(negedge clk_fe);
      drive_idle();
      repeat (6) @(negedge clk_fe);
    end

    // Clock phase and reader parity, set while the FIFO is empty
    @(posedge clk_fe);
    edge_time = $realtime + 2 * fe_half * (consecutive + 2);
    align_core(edge_time, phase);
    fork
      begin
        #(4 * core_half);
        read_parity = parity;
        read_parity_request = 1'b1;
      end
    join_none
    @(posedge clk_fe);

    repeat (consecutive) begin
      @(negedge clk_fe);
      drive_word();
    end
    @(negedge clk_fe);
    drive_word();
    landing_seq = sent_seq;
    if (dut.wr_bin !== 4'(6 + consecutive)) begin
      case_error(group_name, $sformatf("write pointer %0d ahead of the landing edge, expected %0d",
                                       dut.wr_bin, 6 + consecutive));
    end
    if (read_delay > 0) begin
      late_read_reset = 1'b1;
      clear_margin    = 1;
    end
    fork
      pin_pulse(fe_half - offset, hold, read_delay);
    join_none

    @(posedge clk_fe);
    check_phase(group_name, edge_time, phase);
    if (landing_time < edge_time - 0.002 || landing_time > edge_time + 0.002) begin
      case_error(group_name, "landing edge out of place");
    end
    stream_through_reset();
    check_taken(group_name, window_reads, window_slot0, window_late_slot0);
  endtask

  // Skewed clears at the landing edge. The reader is stalled with the FIFO
  // holding words and starts again at the landing edge, so that its first
  // read before the clear is the oldest unread slot. A full FIFO gets words
  // on every edge, and otherwise the landing word follows idle edges.
  task automatic skew_write_case(string group_name, logic [3:0] write_pointer, int unsigned held,
                                 bit group_late, logic [15:0] group, realtime phase, realtime hold);
    logic [3:0]  read_pointer;
    logic [15:0] state;
    logic [15:0] expected;
    realtime     edge_time;
    int          rises;
    int          window_reads;
    int          window_slot0;
    int          window_late_slot0;

    start_case();
    read_rate = 50;
    front_end_pulse();

    // Words read through, then words held with the reader stalled
    read_pointer = write_pointer - 4'(held);
    push_words(read_pointer);
    repeat (12) @(posedge clk_core);
    repeat (3) @(posedge clk_fe);
    read_rate = 0;
    repeat (2) @(posedge clk_core);
    if (held == 8) begin
      repeat (8) begin
        @(negedge clk_fe);
        drive_word();
      end
      @(negedge clk_fe);
      full_expected = 1'b1;
      drive_word();
      repeat (4) begin
        @(negedge clk_fe);
        drive_word();
      end
    end else begin
      push_words(held);
      repeat (4) @(posedge clk_fe);
    end

    @(posedge clk_fe);
    state    = write_side();
    expected = {gray(read_pointer), gray(read_pointer), gray(write_pointer), write_pointer};
    if (state !== expected) begin
      case_error(group_name, $sformatf("write side %h, expected %h", state, expected));
    end
    edge_time = $realtime + 6 * fe_half;
    align_core(edge_time, phase);

    repeat (2) begin
      @(negedge clk_fe);
      if (held == 8) drive_word();
      @(posedge clk_fe);
    end
    @(negedge clk_fe);
    drive_word();
    landing_seq = sent_seq;
    rises = fe_rises;

    // Skewed clears around the landing edge
    #(fe_half - clear_skew);
    if (group_late) begin
      held_value = state & group;
      hold_group(group);
      fork
        pin_pulse(0, hold, 0);
      join_none
      #(2 * clear_skew);
      clear_group(group);
    end else begin
      held_value = state & ~group;
      hold_group(group);
      #(2 * clear_skew);
      fork
        pin_pulse(0, hold, 0);
      join_none
      #0.001;
      clear_group(group);
    end
    read_rate = 50;
    if (fe_rises != rises + 1 || write_side() !== '0) begin
      case_error(group_name, $sformatf("clears missed the edge (%0d edges, write side %h)",
                                       fe_rises - rises, write_side()));
    end
    if (landing_time < edge_time - 0.002 || landing_time > edge_time + 0.002) begin
      case_error(group_name, "landing edge out of place");
    end
    check_phase(group_name, edge_time, phase);

    stream_through_reset();
    check_taken(group_name, window_reads, window_slot0, window_late_slot0);
    if (window_reads == 0) begin
      case_error(group_name, "no word taken between the landing edge and the clear");
    end
    if (held == 8 && !overflow) begin
      case_error(group_name, "the full FIFO did not set the overflow flag");
    end
  endtask

  task automatic traffic_sweep(string group_name, int consecutive, realtime read_delay, inout int count);
    realtime offsets [5] = '{0.3, 3.35, 6.4, 9.45, 12.5};
    realtime holds   [3] = '{125.0, 150.0, 175.0};
    realtime period;
    realtime phase;
    int      cases;
    int      failed;
    int      errors_before;
    int      phase_failed;
    int      phases_failed;
    int      exposed;
    int      exposed_late;
    int      window_slot0;
    int      window_late_slot0;

    period        = 2 * core_half;
    cases         = 0;
    failed        = 0;
    phases_failed = 0;
    exposed       = 0;
    exposed_late  = 0;
    for (int k = 0; k < 52; k++) begin
      phase = (k + 0.5) * period / 52;
      phase_failed = 0;
      foreach (offsets[o]) begin
        for (int parity = 0; parity < 2; parity++) begin
          errors_before = errors;
          traffic_case(group_name, consecutive, read_delay, phase, offsets[o], holds[count % 3],
                       parity[0], window_slot0, window_late_slot0);
          count++;
          cases++;
          if (window_slot0 > 0) exposed++;
          if (window_late_slot0 > 0) exposed_late++;
          if (errors != errors_before) begin
            failed++;
            phase_failed = 1;
          end
        end
      end
      phases_failed += phase_failed;
    end
    $display("reset_write: %s: %s, %0d words, read side %0.1f ns late: %0d cases, %0d failed, in %0d of 52 phases; slot 0 read between the landing edge and the clear in %0d, after the next clk_fe edge in %0d",
             clock_name, group_name, 6 + consecutive, read_delay, cases, failed, phases_failed,
             exposed, exposed_late);
  endtask

  task automatic reset_write_test();
    realtime periods [3] = '{13.0, 12.5, 10.0};
    realtime holds   [3] = '{125.0, 150.0, 175.0};
    realtime only_period;
    realtime period;
    realtime phase;
    int      count;
    int      errors_before;
    int      cases_by_order  [2];
    int      failed_by_order [2];
    logic [3:0] named;
    int unsigned held;

    manual      = 1'b1;
    gap_allowed = 1'b1;
    if (!$value$plusargs("core_ns=%f", only_period)) only_period = 0;

    foreach (periods[c]) begin
      period = periods[c];
      if (only_period != 0 && period != only_period) continue;
      clock_name = $sformatf("%0.1f ns", period);
      core_half = period / 2;
      repeat (4) @(posedge clk_core);
      count = 0;

      // Traffic, the reset pin falling 0.3 to 12.5 ns before the edge
      traffic_sweep("traffic", 4, 0, count);
      if (overflow) case_error("traffic", "overflow flag set");

      // The same with the read side's reset late, and with the last word
      // before the reset in slot 0 as well
      traffic_sweep("late read reset", 4, 5.0, count);
      traffic_sweep("late read reset", 4, 10.0, count);
      traffic_sweep("late read reset", 3, 5.0, count);
      traffic_sweep("late read reset", 3, 10.0, count);
      if (overflow) case_error("late read reset", "overflow flag set");

      // Write pointer bits cleared on either side of the landing edge. The
      // slot that the partly cleared pointer names holds the oldest unread
      // word, which the reader takes first.
      cases_by_order  = '{0, 0};
      failed_by_order = '{0, 0};
      for (int k = 0; k < 6; k++) begin
        phase = core_guard + (period - 2 * core_guard) * (k + 0.5) / 6;
        for (int write_pointer = 0; write_pointer < 16; write_pointer++) begin
          for (int bits = 1; bits < 8; bits++) begin
            if ((bits & ~write_pointer) != 0) continue;
            for (int group_late = 0; group_late < 2; group_late++) begin
              named = group_late ? 4'(write_pointer & bits) : 4'(write_pointer & ~bits);
              held  = 3'(write_pointer - named);
              if (held == 0) continue;
              errors_before = errors;
              skew_write_case("pointer skew", 4'(write_pointer), held, group_late[0],
                              {12'b0, 4'(bits)}, phase, holds[count % 3]);
              count++;
              cases_by_order[group_late]++;
              if (errors != errors_before) failed_by_order[group_late]++;
            end
          end
        end
      end
      if (overflow) case_error("pointer skew", "overflow flag set");
      $display("reset_write: %s: pointer skew: %0d cases, %0d failed (group first %0d of %0d, group last %0d of %0d)",
               clock_name, cases_by_order[0] + cases_by_order[1], failed_by_order[0] + failed_by_order[1],
               failed_by_order[0], cases_by_order[0], failed_by_order[1], cases_by_order[1]);

      // Full FIFO, wr_gray and the read pointer synchronizer cleared on
      // one side of the landing edge and the rest on the other
      cases_by_order  = '{0, 0};
      failed_by_order = '{0, 0};
      for (int k = 0; k < 6; k++) begin
        phase = core_guard + (period - 2 * core_guard) * (k + 0.5) / 6;
        for (int write_pointer = 0; write_pointer < 16; write_pointer++) begin
          for (int group_late = 0; group_late < 2; group_late++) begin
            errors_before = errors;
            skew_write_case("full skew", 4'(write_pointer), 8, group_late[0], 16'hFFF0,
                            phase, holds[count % 3]);
            count++;
            cases_by_order[group_late]++;
            if (errors != errors_before) failed_by_order[group_late]++;
          end
        end
      end
      $display("reset_write: %s: full skew: %0d cases, %0d failed (group first %0d of %0d, group last %0d of %0d)",
               clock_name, cases_by_order[0] + cases_by_order[1], failed_by_order[0] + failed_by_order[1],
               failed_by_order[0], cases_by_order[0], failed_by_order[1], cases_by_order[1]);
      clear_flag();
    end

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
    if (test == "reset_write") reset_write_test();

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
    else if ($test$plusargs("test=reset_write")) #100ms;
    else #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
