// =============================================================================
// fdc_tb.sv : FDC self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module fdc_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  STIM_DEPTH     = 32768;
  localparam int  EXPECT_DEPTH   = 16384;
  localparam int  BLOCK_WORDS    = 128;
  localparam int  BLOCK_LIMIT    = 5120;
  localparam int  ERROR_LIMIT    = 10;
  localparam real FE_PERIOD      = 31.25;
  localparam real RESET_MIN_NS   = 125.0;
  localparam real FE_DRIVE_NS    = 2.0;
  localparam real SAMPLE_LEAD_NS = 0.05;

  localparam logic [7:0] KIND_WORD       = 8'h00;
  localparam logic [7:0] KIND_BLOCK_END  = 8'h01;
  localparam logic [7:0] KIND_FE_RESET   = 8'h02;
  localparam logic [7:0] KIND_CORE_RESET = 8'h03;
  localparam logic [7:0] KIND_BOTH_RESET = 8'h04;
  localparam logic [7:0] KIND_END        = 8'hFF;

  localparam logic [3:0] MARK_WORD  = 4'h0;
  localparam logic [3:0] MARK_RESET = 4'h1;
  localparam logic [3:0] MARK_END   = 4'hF;

  // flag bits, in the order {cfg_error, overrun, fifo_overflow, block_drop}
  localparam logic [3:0] FLAG_CFG_ERROR  = 4'b1000;
  localparam logic [3:0] FLAG_OVERRUN    = 4'b0100;
  localparam logic [3:0] FLAG_FIFO       = 4'b0010;
  localparam logic [3:0] FLAG_BLOCK_DROP = 4'b0001;

  localparam int CHECK_EXPECT = 0;
  localparam int CHECK_ZERO   = 1;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL  = 2;

  localparam int STALL_ARMED   = 0;
  localparam int STALL_ACTIVE  = 1;
  localparam int STALL_DONE    = 2;

  localparam logic [96:0] SYNC_HEADER = {1'b1, 8'h02, 8'h00, 80'h0};

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk_core;
  logic        clk_fe;
  logic        rst_core_n;
  logic        rst_fe_n;
  logic        fe_valid;
  logic [96:0] fe_data;
  logic        dm_valid;
  logic        dm_ready;
  logic [31:0] dm_data;
  logic        dm_last;
  logic        st_cfg_error;
  logic        st_overrun;
  logic        st_fifo_overflow;
  logic        st_block_drop;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  fdc dut (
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
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  logic [3:0] flags;
  assign flags = {st_cfg_error, st_overrun, st_fifo_overflow, st_block_drop};

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string       test_name;
  string       case_name;
  string       ready_name;
  int          seed;
  real         core_period;
  real         slow_core_period;
  real         reset_length;
  int          reset_delay;
  int          stall_block;
  int          replay_blocks;
  int          burst_gap;
  int          ready_mode;
  logic [3:0]  final_flags;
  logic [3:0]  final_care;
  bit          measure_blocks;
  bit          settings_done = 1'b0;
  real         core_half;
  real         fe_phase;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // Each process has its own xorshift state, so a run does not depend on
  // the order in which the simulator wakes them.
  int unsigned main_random;
  int unsigned ready_random;
  int unsigned idle_random;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(inout int unsigned state, input int low, input int high);
    int unsigned value;
    value = next_random(state);
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic real random_fraction(inout int unsigned state, input real low, input real high);
    int unsigned value;
    value = next_random(state);
    return low + (high - low) * real'(value % 10000) / 10000.0;
  endfunction

  function automatic logic [96:0] random_sample_word(inout int unsigned state);
    logic [96:0] word;
    logic [31:0] value;
    word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      value = next_random(state);
      word[24*lane +: 24] = value[23:0];
    end
    return word;
  endfunction

  // ===========================================================================
  // Test vectors
  // ===========================================================================

  logic [127:0] stim_mem   [STIM_DEPTH];
  logic [39:0]  expect_mem [EXPECT_DEPTH];
  int           stim_count;
  real          stim_ns;
  int           expect_count;
  int           expect_words;

  // ===========================================================================
  // Checker state
  // ===========================================================================

  int          errors;
  longint      core_cycles;
  int          check_mode;
  int          expect_index;
  int          expect_checked;
  int          expect_limit;
  int          block_word;
  int          blocks_out;
  int          words_out;
  bit          hold_pending;
  logic [31:0] hold_data;
  logic        hold_last;
  bit          checks_armed;
  bit          initial_reset_done;
  int          reset_edges;
  int          release_edges;
  logic [3:0]  flags_allowed;
  int          stall_state;
  longint      stall_release_cycle;
  int          lenient_zeros;
  bit          lenient_zero_mode;
  longint      overrun_check_cycle;
  int          marked_sent;
  int          marked_fe_blocks;

  // 128th-sample transfer times, in core cycles, of blocks awaiting dm_last
  longint      mark_queue [64];
  int          mark_head;
  int          mark_tail;
  int          block_cycles_max;
  int          block_cycles_count;

  // fe_data is driven with random words while fe_valid is low and during a
  // reset, when junk_on is set
  logic        drive_valid;
  logic [96:0] drive_data;
  logic [96:0] idle_data;
  bit          junk_on;

  assign fe_valid = junk_on ? 1'b1 : drive_valid;
  assign fe_data  = (junk_on || !drive_valid) ? idle_data : drive_data;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%0.3f ns, core cycle %0d] %s", $realtime, core_cycles, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
    // $finish may return to the caller until the time step ends
    wait (1'b0);
  endtask

  // ===========================================================================
  // Settings and vector loading
  // ===========================================================================

  task automatic read_settings();
    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_run();
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    main_random  = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    ready_random = 32'h85EB_CA6B ^ (seed * 32'h0001_0003 + 7);
    idle_random  = 32'hC2B2_AE35 ^ (seed * 32'h0003_0001 + 11);
    void'(next_random(main_random));
    void'(next_random(ready_random));
    void'(next_random(idle_random));

    core_period = 13.0;
    void'($value$plusargs("period_ns=%f", core_period));
    core_half = core_period / 2.0;

    slow_core_period = 125.0;
    void'($value$plusargs("slow_core_ns=%f", slow_core_period));

    reset_length = RESET_MIN_NS;
    void'($value$plusargs("reset_ns=%f", reset_length));
    if (reset_length < RESET_MIN_NS) begin
      fail($sformatf("+reset_ns=%0.3f is below the minimum reset length of %0.1f ns", reset_length, RESET_MIN_NS));
      finish_run();
    end

    reset_delay = -1;
    void'($value$plusargs("reset_delay=%d", reset_delay));

    stall_block = 6;
    void'($value$plusargs("stall_block=%d", stall_block));

    replay_blocks = 5;
    void'($value$plusargs("replay_blocks=%d", replay_blocks));

    burst_gap = -1;
    void'($value$plusargs("burst_gap=%d", burst_gap));

    ready_name = "high";
    void'($value$plusargs("ready=%s", ready_name));
    case (ready_name)
      "high":   ready_mode = READY_HIGH;
      "random": ready_mode = READY_RANDOM;
      default: begin
        fail($sformatf("unknown +ready=%s", ready_name));
        finish_run();
      end
    endcase

    final_flags    = 4'b0000;
    final_care     = 4'b1111;
    flags_allowed  = 4'b0000;
    measure_blocks = 1'b1;
    case (test_name)
      "workload", "mmse", "fullscale", "q0", "delay",
      "reset_core", "reset_fe", "reset_both": begin
        case_name = test_name;
      end
      "backpressure": begin
        case_name  = "workload";
        ready_mode = READY_RANDOM;
      end
      "config": begin
        case_name     = "config";
        final_flags   = FLAG_CFG_ERROR;
        flags_allowed = FLAG_CFG_ERROR;
      end
      "overrun": begin
        case_name   = "workload";
        ready_mode  = READY_STALL;
        final_flags = FLAG_OVERRUN;
      end
      "stress": begin
        case_name  = "workload";
        final_care = 4'b1110;
      end
      default: begin
        fail($sformatf("unknown +test=%s", test_name));
        finish_run();
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    if (ready_mode != READY_HIGH) begin
      measure_blocks = 1'b0;
    end

    fe_phase = random_fraction(main_random, 0.0, FE_PERIOD);

    case (ready_mode)
      READY_RANDOM: ready_name = "random";
      READY_STALL:  ready_name = "stall";
      default:      ready_name = "high";
    endcase
    $display("run test=%s case=%s seed=%0d period_ns=%0.3f ready=%s reset_ns=%0.3f reset_delay=%0d burst_gap=%0d clk_fe phase %0.3f ns",
             test_name, case_name, seed, core_period, ready_name, reset_length, reset_delay, burst_gap, fe_phase);
  endtask

  task automatic load_case(input string name);
    string stim_file;
    string expect_file;
    logic [7:0] kind;

    stim_file   = {"tests/cases/", name, "/stim.hex"};
    expect_file = {"tests/cases/", name, "/expect.hex"};

    // A missing file leaves the end entries below in place.
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim_mem[i] = {16'h0, KIND_END, 104'h0};
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_mem[i] = {MARK_END, 36'h0};
    end
    $readmemh(stim_file, stim_mem);
    $readmemh(expect_file, expect_mem);

    // stimulus entries
    stim_count = -1;
    stim_ns    = 0.0;
    marked_fe_blocks = 0;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if ($isunknown(stim_mem[i])) begin
        fail($sformatf("%s entry %0d has unknown bits", stim_file, i));
        finish_run();
      end
      kind = stim_mem[i][111:104];
      if (kind == KIND_END) begin
        stim_count = i;
        break;
      end
      if (kind == KIND_BLOCK_END) begin
        marked_fe_blocks++;
      end
      stim_ns = stim_ns + (real'(stim_mem[i][127:112]) + 1.0) * FE_PERIOD;
      if (kind >= KIND_FE_RESET) begin
        stim_ns = stim_ns + reset_length + 2.0 * FE_PERIOD;
      end
      if (kind > KIND_BOTH_RESET) begin
        fail($sformatf("%s entry %0d has unknown kind 0x%02h", stim_file, i, kind));
        finish_run();
      end
    end
    if (stim_count <= 0) begin
      fail($sformatf("%s has no end entry or no words", stim_file));
      finish_run();
    end

    // expected entries
    expect_count = -1;
    expect_words = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if ($isunknown(expect_mem[i])) begin
        fail($sformatf("%s entry %0d has unknown bits", expect_file, i));
        finish_run();
      end
      case (expect_mem[i][39:36])
        MARK_WORD:  expect_words++;
        MARK_RESET: ;
        MARK_END: begin
          expect_count = i;
          break;
        end
        default: begin
          fail($sformatf("%s entry %0d has unknown marker 0x%01h", expect_file, i, expect_mem[i][39:36]));
          finish_run();
        end
      endcase
    end
    if (expect_count < 0 || expect_words == 0) begin
      fail($sformatf("%s has no end entry or no words", expect_file));
      finish_run();
    end

    $display("case %s: %0d stimulus entries, %0d marked blocks, %0d expected words",
             name, stim_count, marked_fe_blocks, expect_words);
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The outputs are sampled SAMPLE_LEAD_NS before each rising edge of
  // clk_core, where they are stable in RTL and in zero-delay netlists alike.
  event core_sample;

  initial begin : core_clock
    clk_core = 1'b0;
    wait (settings_done);
    forever begin
      #(core_half - SAMPLE_LEAD_NS);
      -> core_sample;
      #(SAMPLE_LEAD_NS);
      clk_core = 1'b1;
      #(core_half);
      clk_core = 1'b0;
    end
  end

  initial begin : fe_clock
    clk_fe = 1'b0;
    wait (settings_done);
    #(fe_phase);
    forever begin
      clk_fe = 1'b1;
      #(FE_PERIOD / 2.0);
      clk_fe = 1'b0;
      #(FE_PERIOD / 2.0);
    end
  end

  always @(posedge clk_fe) begin
    logic [127:0] value;
    value = {next_random(idle_random), next_random(idle_random), next_random(idle_random), next_random(idle_random)};
    idle_data <= value[96:0];
  end

  // ===========================================================================
  // Output stream checks
  // ===========================================================================

  function automatic bit mark_queue_empty();
    return mark_head == mark_tail;
  endfunction

  task automatic mark_queue_push(input longint cycle);
    if (mark_tail - mark_head >= 64) begin
      fail("more than 64 marked blocks wait for dm_last");
    end else begin
      mark_queue[mark_tail % 64] = cycle;
      mark_tail++;
    end
  endtask

  task automatic compare_word(input logic [31:0] data, input logic last);
    logic [39:0] entry;
    bit          lenient;

    if (expect_checked >= expect_limit) begin
      fail($sformatf("extra word 0x%08h (last %0b) after the %0d checked words", data, last, expect_limit));
      return;
    end
    entry = expect_mem[expect_index];
    case (entry[39:36])
      MARK_WORD: ;
      MARK_RESET: begin
        fail($sformatf("word 0x%08h (last %0b) received where the expected stream waits for a core reset (entry %0d)",
                       data, last, expect_index));
        return;
      end
      default: begin
        fail($sformatf("extra word 0x%08h (last %0b) after the end of the expected stream", data, last));
        return;
      end
    endcase

    // Words of a block cut by an overrun are the expected word or zero, and
    // zero from the first replaced word on.
    lenient = (ready_mode == READY_STALL) && (blocks_out == stall_block);
    if (lenient && lenient_zero_mode) begin
      if (data !== 32'h0) begin
        fail($sformatf("overrun block %0d word %0d: 0x%08h after a zero word, expected zero",
                       blocks_out, block_word, data));
      end
      lenient_zeros++;
    end else if (data === entry[31:0]) begin
      // match
    end else if (lenient && data === 32'h0) begin
      lenient_zero_mode = 1'b1;
      lenient_zeros++;
    end else begin
      fail($sformatf("block %0d word %0d (expected entry %0d): expected 0x%08h last %0b, received 0x%08h last %0b",
                     blocks_out, block_word, expect_index, entry[31:0], entry[32], data, last));
    end
    if (last !== entry[32]) begin
      fail($sformatf("block %0d word %0d: dm_last %0b differs from the expected %0b", blocks_out, block_word, last, entry[32]));
    end
    expect_index++;
    expect_checked++;
  endtask

  task automatic take_word(input logic [31:0] data, input logic last);
    bit last_due;
    longint cycles;

    if ($isunknown(data)) begin
      fail($sformatf("dm_data has unknown bits in a transfer: %h", data));
    end
    last_due = (block_word == BLOCK_WORDS - 1);
    if (last !== last_due) begin
      fail($sformatf("dm_last is %0b on word %0d of output block %0d", last, block_word, blocks_out));
    end

    if (check_mode == CHECK_EXPECT) begin
      compare_word(data, last);
    end else if (data !== 32'h0) begin
      fail($sformatf("word %0d of output block %0d is 0x%08h, expected zero before any pilot", block_word, blocks_out, data));
    end

    words_out++;
    if (last_due) begin
      block_word = 0;
      if (ready_mode == READY_STALL && blocks_out == stall_block) begin
        overrun_check_cycle = core_cycles + 4;
      end
      blocks_out++;
      if (measure_blocks && check_mode == CHECK_EXPECT) begin
        if (mark_queue_empty()) begin
          fail("dm_last of a block with no marked 128th sample word");
        end else begin
          cycles = core_cycles - mark_queue[mark_head % 64];
          mark_head++;
          block_cycles_count++;
          if (cycles > longint'(block_cycles_max)) begin
            block_cycles_max = int'(cycles);
          end
          if (cycles > longint'(BLOCK_LIMIT)) begin
            fail($sformatf("block %0d: dm_last %0d core cycles after its 128th sample word, limit %0d",
                           blocks_out - 1, cycles, BLOCK_LIMIT));
          end
        end
      end
    end else begin
      block_word++;
    end
  endtask

  always @(core_sample) begin
    core_cycles++;

    if (rst_core_n !== 1'b1) begin
      reset_edges++;
      release_edges = 0;
      hold_pending  = 1'b0;
      // A reset at time zero acts on four-state registers only at the first
      // edges, so the initial reset is judged from its third edge on.
      if ((initial_reset_done || reset_edges > 2) && dm_valid !== 1'b0) begin
        fail($sformatf("dm_valid is %b during a core reset", dm_valid));
      end
    end else begin
      reset_edges = 0;
      if (release_edges < 1000) begin
        release_edges++;
      end
      if (release_edges <= 2) begin
        if (dm_valid !== 1'b0) begin
          fail($sformatf("dm_valid is %b in the first cycle after a core reset", dm_valid));
        end
        if (flags !== 4'b0000) begin
          fail($sformatf("status flags are %b after a core reset", flags));
        end
      end

      if (checks_armed) begin
        if ($isunknown({dm_valid, dm_last, flags})) begin
          fail($sformatf("unknown control output: dm_valid %b dm_last %b flags %b", dm_valid, dm_last, flags));
        end

        if (hold_pending) begin
          if (dm_valid !== 1'b1 || dm_data !== hold_data || dm_last !== hold_last) begin
            fail($sformatf("stalled word changed: valid %b data 0x%08h last %b, held 0x%08h last %b",
                           dm_valid, dm_data, dm_last, hold_data, hold_last));
          end
        end
        hold_pending = (dm_valid === 1'b1) && (dm_ready !== 1'b1);
        hold_data    = dm_data;
        hold_last    = dm_last;

        if (dm_valid === 1'b1 && dm_ready === 1'b1) begin
          take_word(dm_data, dm_last);
        end

        if ((flags & ~flags_allowed) !== 4'b0000) begin
          fail($sformatf("status flags %b set where only %b may be", flags, flags_allowed));
        end

        if (overrun_check_cycle != 0 && core_cycles == overrun_check_cycle) begin
          if (st_overrun !== 1'b1) begin
            fail("st_overrun not set after a block held past the overrun deadline");
          end
          if (lenient_zeros < BLOCK_WORDS - 16) begin
            fail($sformatf("overrun block has %0d zero words, at least %0d expected",
                           lenient_zeros, BLOCK_WORDS - 16));
          end
          $display("overrun block %0d: %0d words replaced by zeros", stall_block, lenient_zeros);
        end
      end
    end
  end

  // ===========================================================================
  // Demodulator ready
  // ===========================================================================

  function automatic logic choose_ready(inout int low_burst);
    case (ready_mode)
      READY_RANDOM: begin
        if (low_burst > 0) begin
          low_burst--;
          return 1'b0;
        end
        if (random_range(ready_random, 0, 999) < 4) begin
          low_burst = random_range(ready_random, 16, 96);
          return 1'b0;
        end
        return random_range(ready_random, 0, 99) < 65;
      end
      READY_STALL: begin
        case (stall_state)
          STALL_ARMED: begin
            if (dm_valid === 1'b1 && blocks_out == stall_block) begin
              stall_state = STALL_ACTIVE;
              flags_allowed = flags_allowed | FLAG_OVERRUN;
              $display("dm_ready held low from the first word of output block %0d", stall_block);
              return 1'b0;
            end
            return 1'b1;
          end
          STALL_ACTIVE: begin
            // Hold until the load of the block after next has begun.
            if (stall_release_cycle == 0 && marked_sent >= stall_block + 3) begin
              stall_release_cycle = core_cycles + 200;
            end
            if (stall_release_cycle != 0 && core_cycles >= stall_release_cycle) begin
              stall_state = STALL_DONE;
              $display("dm_ready high again");
              return 1'b1;
            end
            return 1'b0;
          end
          default: return 1'b1;
        endcase
      end
      default: return 1'b1;
    endcase
  endfunction

  // dm_ready changes in mid-cycle, and dm_valid is sampled on both sides of
  // the change to catch a combinational path from dm_ready to dm_valid.
  initial begin : ready_driver
    int   low_burst;
    logic next_ready;
    logic valid_before;

    low_burst = 0;
    dm_ready  = 1'b1;
    wait (settings_done);
    forever begin
      @(posedge clk_core);
      #(core_half * 0.6);
      next_ready   = choose_ready(low_burst);
      valid_before = dm_valid;
      dm_ready     = next_ready;
      #0.01;
      if (checks_armed && rst_core_n === 1'b1 && dm_valid !== valid_before) begin
        fail("dm_valid changed with dm_ready inside a cycle");
      end
    end
  end

  // ===========================================================================
  // Front-end driver
  // ===========================================================================

  // Inputs change FE_DRIVE_NS after a clk_fe rising edge, never on it, so
  // no simulator can order the change before the edge. The driver rests
  // there between tasks, with fe_valid low.

  task automatic fe_align();
    @(posedge clk_fe);
    #(FE_DRIVE_NS);
  endtask

  task automatic send_word(input logic [96:0] word, input int gap, input bit marked);
    repeat (gap) @(posedge clk_fe);
    if (gap > 0) begin
      #(FE_DRIVE_NS);
    end
    drive_valid = 1'b1;
    drive_data  = word;
    @(posedge clk_fe);
    if (marked) begin
      marked_sent++;
      if (measure_blocks) begin
        mark_queue_push(core_cycles);
      end
    end
    #(FE_DRIVE_NS);
    drive_valid = 1'b0;
  endtask

  task automatic abandon_expected();
    int index;
    if (check_mode != CHECK_EXPECT) begin
      return;
    end
    index = expect_index;
    while (expect_mem[index][39:36] == MARK_WORD) begin
      index++;
    end
    if (expect_mem[index][39:36] != MARK_RESET) begin
      fail($sformatf("core reset applied but the expected stream has no reset marker after entry %0d", expect_index));
      return;
    end
    if (index != expect_index) begin
      $display("core reset: %0d expected words abandoned", index - expect_index);
    end
    expect_checked = expect_checked + (index - expect_index);
    expect_index   = index + 1;
  endtask

  // Asserts the chosen resets after a delay, holds them for the given
  // length while random words are offered, then releases them. A
  // synchronization header follows in the first clk_fe cycle after the
  // release, where it must be discarded, and again in the fourth, where the
  // parser must ignore it because no sample word has come since the reset.
  // A header taken by mistake sets st_cfg_error at the next sample word.
  task automatic reset_pulse(input bit core, input bit front_end, input real delay, input real length);
    #(delay);
    if (core) begin
      rst_core_n = 1'b0;
      abandon_expected();
      block_word   = 0;
      mark_head    = mark_tail;
      hold_pending = 1'b0;
    end
    if (front_end) begin
      rst_fe_n = 1'b0;
    end
    junk_on = 1'b1;

    #(length);
    if (core) begin
      rst_core_n = 1'b1;
    end
    if (front_end) begin
      rst_fe_n = 1'b1;
    end
    junk_on     = 1'b0;
    drive_valid = 1'b1;
    drive_data  = SYNC_HEADER;
    fe_align();
    drive_valid = 1'b0;
    send_word(SYNC_HEADER, 2, 1'b0);
  endtask

  task automatic run_stimulus(input int first, input int block_limit);
    logic [127:0] entry;
    logic [7:0]   kind;
    int           gap;
    int           blocks;
    bit           previous_plain;
    real          delay;
    bit           moved;
    string        place;
    bit           after_block;
    int           carry;

    blocks = 0;
    previous_plain = 1'b0;
    after_block = 1'b0;
    carry = 0;
    for (int index = first; index < stim_count; index++) begin
      entry = stim_mem[index];
      gap   = int'(entry[127:112]);
      kind  = entry[111:104];

      // With +burst_gap the word after a block's 128th sample word follows
      // it after that many idle clk_fe cycles, and the rest of its gap goes
      // to the word after, so the average rate is kept.
      if (burst_gap >= 0 && kind <= KIND_BLOCK_END) begin
        if (after_block && gap > burst_gap) begin
          carry = gap - burst_gap;
          gap   = burst_gap;
        end else begin
          gap   = gap + carry;
          carry = 0;
        end
      end
      after_block = (kind == KIND_BLOCK_END);

      case (kind)
        KIND_WORD, KIND_BLOCK_END: begin
          send_word(entry[96:0], gap, kind == KIND_BLOCK_END);
          previous_plain = (kind == KIND_WORD) && (entry[96] == 1'b0);
          if (kind == KIND_BLOCK_END) begin
            blocks++;
            if (block_limit > 0 && blocks >= block_limit) begin
              return;
            end
          end
        end
        default: begin
          if (block_limit > 0) begin
            fail($sformatf("case %s has a reset at entry %0d, before block %0d of the replay", case_name, index, block_limit));
            return;
          end
          // A reset can be moved from the end of its gap to a few core
          // cycles after the previous sample word, while that word crosses
          // into clk_core.
          moved = (reset_delay >= 0) && previous_plain &&
                  ((reset_delay + 1) * core_period < (gap - 2) * FE_PERIOD);
          if (moved) begin
            delay = (reset_delay + random_fraction(main_random, 0.1, 0.9)) * core_period;
          end else begin
            repeat (gap) @(posedge clk_fe);
            delay = random_fraction(main_random, 0.05, 0.95) * FE_PERIOD;
          end
          place = moved ? "previous sample word" : "end of its gap";
          $display("reset kind 0x%02h at entry %0d, %0.3f ns after the %s", kind, index, delay, place);
          reset_pulse(kind != KIND_FE_RESET, kind != KIND_CORE_RESET, delay, reset_length);
          previous_plain = 1'b0;
        end
      endcase
    end
  endtask

  // ===========================================================================
  // Waiting
  // ===========================================================================

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Waits for the checked words, then one block period more for any word
  // that should not come.
  task automatic wait_for_output(input int timeout_cycles);
    longint start;
    start = core_cycles;
    while (expect_checked < expect_limit && core_cycles - start < longint'(timeout_cycles)) begin
      @(posedge clk_core);
    end
    wait_core_cycles(BLOCK_LIMIT + 200);
    if (expect_checked < expect_limit) begin
      fail($sformatf("%0d of %0d expected words received, next expected entry %0d is 0x%010h",
                     expect_checked, expect_limit, expect_index, expect_mem[expect_index]));
    end
  endtask

  task automatic check_flags(input logic [3:0] expected, input logic [3:0] care, input string when);
    if (((flags ^ expected) & care) !== 4'b0000) begin
      fail($sformatf("%s: status flags {cfg_error, overrun, fifo_overflow, block_drop} = %b, expected %b (mask %b)",
                     when, flags, expected, care));
    end
  endtask

  // ===========================================================================
  // Vector runs
  // ===========================================================================

  task automatic run_case();
    if (ready_mode == READY_STALL && marked_fe_blocks < stall_block + 4) begin
      fail($sformatf("case %s has %0d blocks, the overrun run needs %0d", case_name, marked_fe_blocks, stall_block + 4));
      finish_run();
    end
    check_mode     = CHECK_EXPECT;
    expect_index   = 0;
    expect_checked = 0;
    expect_limit   = expect_words;

    run_stimulus(0, 0);
    wait_for_output(4 * BLOCK_LIMIT);

    // only the words after the last core reset marker must all come
    if (expect_mem[expect_index][39:36] != MARK_END) begin
      fail($sformatf("expected stream not finished: entry %0d of %0d is 0x%010h",
                     expect_index, expect_count, expect_mem[expect_index]));
    end
  endtask

  // ===========================================================================
  // Stress run
  // ===========================================================================

  task automatic run_stress();
    int  blocks_before;
    int  first;
    real delay;

    // Two blocks at one sample word every eight clk_fe cycles, so the second
    // completes about 2,460 core cycles after the first, while the first is
    // still processed. Closer words would also overwrite input-buffer slots
    // that the loader has not read, which the specification leaves open.
    wait_core_cycles(1000);
    fe_align();
    check_mode    = CHECK_ZERO;
    flags_allowed = FLAG_BLOCK_DROP;
    blocks_before = blocks_out;
    for (int i = 0; i < 2 * BLOCK_WORDS; i++) begin
      send_word(random_sample_word(main_random), 7, 1'b0);
    end
    wait_core_cycles(4400);
    check_flags(FLAG_BLOCK_DROP, 4'b1111, "after two blocks at eight clk_fe cycles a word");
    if (blocks_out - blocks_before != 1) begin
      fail($sformatf("%0d blocks sent after two blocks at eight clk_fe cycles a word, expected 1 (the first)",
                     blocks_out - blocks_before));
    end

    // FIFO overflow with a slow core clock
    flags_allowed = FLAG_BLOCK_DROP | FLAG_FIFO;
    core_half = slow_core_period / 2.0;
    $display("clk_core period %0.3f ns", slow_core_period);
    wait_core_cycles(2);
    fe_align();
    for (int i = 0; i < 48; i++) begin
      send_word(random_sample_word(main_random), 0, 1'b0);
    end
    wait_core_cycles(8);
    core_half = core_period / 2.0;
    $display("clk_core period %0.3f ns", core_period);
    wait_core_cycles(8);
    check_flags(FLAG_BLOCK_DROP | FLAG_FIFO, 4'b1111, "after 48 words at the full clk_fe rate into a slow core");

    // a front-end reset keeps the status flags
    fe_align();
    reset_pulse(1'b0, 1'b1, random_fraction(main_random, 0.05, 0.95) * FE_PERIOD, RESET_MIN_NS);
    wait_core_cycles(20);
    check_flags(FLAG_BLOCK_DROP | FLAG_FIFO, 4'b1111, "after a front-end reset");

    // minimum-length resets in each core cycle of a word's crossing
    for (int cycle = 0; cycle < 10; cycle++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int i = 0; i < 3; i++) begin
          send_word(random_sample_word(main_random), random_range(main_random, 0, 2), 1'b0);
        end
        delay = (cycle + random_fraction(main_random, 0.05, 0.95)) * core_period;
        reset_pulse(kind != 2, kind != 0, delay, RESET_MIN_NS);
        if (kind != 2) begin
          flags_allowed = FLAG_BLOCK_DROP;
        end
        for (int i = random_range(main_random, 4, 16); i > 0; i--) begin
          send_word(random_sample_word(main_random), random_range(main_random, 0, 20), 1'b0);
        end
      end
    end
    $display("30 minimum-length resets done, last one front-end only");

    // recovery with a case's configuration, synchronization and blocks
    wait_core_cycles(BLOCK_LIMIT + 200);
    if (block_word != 0) begin
      fail($sformatf("output stopped inside a block, at word %0d", block_word));
    end
    if (replay_blocks > marked_fe_blocks) begin
      fail($sformatf("case %s has %0d blocks, fewer than the %0d to replay", case_name, marked_fe_blocks, replay_blocks));
      return;
    end
    // The case opens with a reset of its own, which is left out here so that
    // its traffic meets the state that the resets above left behind.
    first = 0;
    while (stim_mem[first][111:104] >= KIND_FE_RESET && stim_mem[first][111:104] <= KIND_BOTH_RESET) begin
      first++;
    end
    check_mode     = CHECK_EXPECT;
    expect_index   = 0;
    expect_checked = 0;
    expect_limit   = replay_blocks * BLOCK_WORDS;
    mark_head      = mark_tail;
    while (expect_mem[expect_index][39:36] == MARK_RESET) begin
      expect_index++;
    end
    $display("replay of case %s from entry %0d, %0d blocks", case_name, first, replay_blocks);
    fe_align();
    run_stimulus(first, replay_blocks);
    wait_for_output(4 * BLOCK_LIMIT);
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  // The limit is the stimulus time and twenty block periods, and 2 ms more
  // for the stress run.
  initial begin : watchdog
    real limit;
    wait (settings_done);
    limit = 1000.0 + stim_ns + 20.0 * BLOCK_LIMIT * core_period;
    if (test_name == "stress") begin
      limit = limit + 2.0e6;
    end
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog: run not finished after %0.0f ns", limit));
    finish_run();
  end

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    real fe_release;
    real core_release;

    rst_core_n  = 1'b1;
    rst_fe_n    = 1'b1;
    drive_valid = 1'b0;
    drive_data  = '0;
    idle_data   = '0;
    junk_on     = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = 8'h00;

    errors              = 0;
    core_cycles         = 0;
    check_mode          = CHECK_ZERO;
    expect_index        = 0;
    expect_checked      = 0;
    expect_limit        = 0;
    block_word          = 0;
    blocks_out          = 0;
    words_out           = 0;
    hold_pending        = 1'b0;
    checks_armed        = 1'b0;
    initial_reset_done  = 1'b0;
    reset_edges         = 0;
    release_edges       = 1000;
    stall_state         = STALL_ARMED;
    stall_release_cycle = 0;
    lenient_zeros       = 0;
    lenient_zero_mode   = 1'b0;
    overrun_check_cycle = 0;
    marked_sent         = 0;
    mark_head           = 0;
    mark_tail           = 0;
    block_cycles_max    = 0;
    block_cycles_count  = 0;

    read_settings();
    load_case(case_name);
    settings_done = 1'b1;

    // Assert both resets just after time zero, so that every asynchronous
    // reset sees a falling edge whatever the start state
    #0.001;
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;

    // both resets from time zero, released at random phases
    fe_release   = reset_length + random_fraction(main_random, 0.0, 2.0 * FE_PERIOD);
    core_release = reset_length + random_fraction(main_random, 0.0, 2.0 * FE_PERIOD);
    if (fe_release < core_release) begin
      #(fe_release);
      rst_fe_n = 1'b1;
      #(core_release - fe_release);
      rst_core_n = 1'b1;
    end else begin
      #(core_release);
      rst_core_n = 1'b1;
      #(fe_release - core_release);
      rst_fe_n = 1'b1;
    end
    initial_reset_done = 1'b1;
    $display("initial reset released: rst_fe_n at %0.3f ns, rst_core_n at %0.3f ns", fe_release, core_release);
    @(posedge clk_core);
    @(posedge clk_core);
    checks_armed = 1'b1;
    repeat (3) @(posedge clk_fe);
    fe_align();

    if (test_name == "stress") begin
      run_stress();
    end else begin
      run_case();
    end

    check_flags(final_flags, final_care, "end of run");
    $display("%0d words in %0d blocks received", words_out, blocks_out);
    if (measure_blocks) begin
      $display("block_cycles max %0d over %0d blocks", block_cycles_max, block_cycles_count);
      if (test_name == "workload") begin
        if (block_cycles_count == 0) begin
          fail("no block measured for block_cycles");
        end else begin
          $display("FIGURE block_cycles %0d", block_cycles_max);
        end
      end
    end
    finish_run();
  end

endmodule
