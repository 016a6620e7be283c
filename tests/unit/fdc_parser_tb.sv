// ===========================================================================
// fdc_parser_tb.sv : configuration packets against a reference model
// ===========================================================================
`timescale 1ns/1ps

module fdc_parser_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        fe_clear = 1'b0;
  logic        tag_valid = 1'b0;
  logic [95:0] tag_data = '0;
  logic        sample_valid = 1'b0;
  logic        cfg_apply = 1'b0;
  logic        scan_en = 1'b0;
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
  logic        sync_req;
  logic        cfg_error;

  fdc_parser dut (.*);

  always #6.25 clk = ~clk;

  int errors = 0;
  int seed;

  // -------------------------------------------------------------------------
  // Reference model of the packet rules
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  period;
    logic [15:0] a;
    logic [9:0]  q;
    logic [9:0]  r;
    logic [9:0]  p0;
    logic [9:0]  noise;
    logic        mmse;
  } config_t;

  localparam config_t ResetConfig = '{8'd16, 16'h8000, 10'h160, 10'h1E0, 10'h3FF, 10'h1E0, 1'b0};

  config_t     m_active;
  config_t     m_pending;
  bit          m_has_pending;
  bit          m_waiting;
  logic [95:0] m_words [$];
  bit          m_error;
  bit          m_sync;
  int          n_errors;
  int          n_syncs;
  int          n_configs;

  function automatic void model_reset();
    m_active = ResetConfig;
    m_has_pending = 0;
    m_waiting = 1;
    m_words.delete();
  endfunction

  function automatic void model_drop(bit flag);
    m_words.delete();
    m_waiting = 1;
    if (flag) m_error = 1;
  endfunction

  function automatic void model_tag(logic [95:0] word);
    logic [95:0] sum;
    logic [7:0] kind;
    logic [7:0] length;
    if (m_waiting) return;
    m_words.push_back(word);
    kind = m_words[0][95:88];
    length = m_words[0][87:80];
    if (m_words.size() == 1) begin
      if (!((kind == 8'h01 && length == 8'd1) || (kind == 8'h02 && length == 8'd0))) model_drop(1);
      return;
    end
    if (kind == 8'h01 && m_words.size() == 2) begin
      if (word[95:88] < 3 || word[87:72] == 16'h0000 || word[87:72] > 16'h8000) model_drop(1);
      return;
    end
    sum = '0;
    for (int i = 0; i < m_words.size() - 1; i++) sum ^= m_words[i];
    if (word != ~sum) begin
      model_drop(1);
      return;
    end
    if (kind == 8'h02) begin
      m_sync = 1;
    end else begin
      m_pending = '{m_words[1][95:88], m_words[1][87:72], m_words[1][71:62], m_words[1][61:52],
                    m_words[1][51:42], m_words[1][41:32], m_words[1][31]};
      m_has_pending = 1;
      n_configs++;
    end
    m_words.delete();
  endfunction

  function automatic void model_sample();
    if (m_words.size() != 0) m_error = 1;
    m_words.delete();
    m_waiting = 0;
  endfunction

  // -------------------------------------------------------------------------
  // Cycle driver: the model sees each cycle's inputs, and the outputs are
  // compared after the edge
  // -------------------------------------------------------------------------

  bit exp_error;
  bit exp_sync;

  task automatic cycle(bit tag, logic [95:0] word, bit sample, bit apply, bit clear);
    tag_valid    = tag;
    tag_data     = tag ? word : 96'($urandom);
    sample_valid = sample;
    cfg_apply    = apply;
    fe_clear     = clear;
    m_error = 0;
    m_sync  = 0;
    if (apply && m_has_pending) begin
      m_active = m_pending;
      m_has_pending = 0;
    end
    if (clear) begin
      model_drop(0);
    end else if (sample) begin
      model_sample();
    end else if (tag) begin
      model_tag(word);
    end
    exp_error = m_error;
    exp_sync  = m_sync;
    @(posedge clk);
    #1;
    if (cfg_error != exp_error) begin
      $display("ERROR %0t: cfg_error %b, model %b", $time, cfg_error, exp_error);
      errors++;
    end
    if (sync_req != exp_sync) begin
      $display("ERROR %0t: sync_req %b, model %b", $time, sync_req, exp_sync);
      errors++;
    end
    if ({cfg_period, cfg_a, cfg_q, cfg_r, cfg_p0, cfg_noise, cfg_mmse} != m_active) begin
      $display("ERROR %0t: active configuration differs from the model", $time);
      errors++;
    end
    if (cfg_period_next != (m_has_pending ? m_pending.period : m_active.period)) begin
      $display("ERROR %0t: cfg_period_next %0d differs from the model", $time, cfg_period_next);
      errors++;
    end
    n_errors += exp_error;
    n_syncs += exp_sync;
  endtask

  // A word as the input unit presents it: one parser cycle, one idle cycle
  task automatic send(bit tag, logic [95:0] word);
    cycle(tag, word, !tag, ($urandom % 8) == 0, 1'b0);
    cycle(1'b0, '0, 1'b0, ($urandom % 8) == 0, 1'b0);
  endtask

  // -------------------------------------------------------------------------
  // Packets
  // -------------------------------------------------------------------------

  function automatic logic [95:0] random_payload();
    logic [95:0] word;
    word = {$urandom, $urandom, $urandom};
    word[95:88] = 8'd3 + 8'($urandom % 253);
    word[87:72] = 16'd1 + 16'($urandom % 32768);
    return word;
  endfunction

  typedef enum int {
    GoodConfig, GoodSync, BadType, BadLengthConfig, BadLengthSync, BadCheck,
    BadCheckSync, LowPeriod, HighA, CutAfterHeader, CutAfterPayload, CutSync,
    StrayTag, Sample, FrontEndClear, CoreReset, EdgeConfig, EdgeA, ZeroA, Kinds
  } kind_t;

  task automatic send_packet(kind_t kind);
    logic [95:0] words [$];
    logic [95:0] sum;
    logic [95:0] payload;
    int cut;
    cut = -1;
    payload = random_payload();
    case (kind)
      GoodConfig, BadCheck, CutAfterHeader, CutAfterPayload: begin
        words.push_back({8'h01, 8'h01, 80'($urandom)});
        words.push_back(payload);
      end
      EdgeConfig: begin
        payload[95:88] = ($urandom % 2) ? 8'd3 : 8'd255;
        payload[87:72] = 16'h8000;
        words.push_back({8'h01, 8'h01, 80'd0});
        words.push_back(payload);
      end
      GoodSync, BadCheckSync, CutSync: words.push_back({8'h02, 8'h00, 80'($urandom)});
      BadType: begin
        int pick;
        logic [7:0] kind_field;
        pick = $urandom % 4;
        kind_field = (pick == 0) ? 8'h00 : (pick == 1) ? 8'h03 : (pick == 2) ? 8'h81 : 8'(3 + $urandom % 253);
        words.push_back({kind_field, 8'($urandom % 2), 80'($urandom)});
      end
      BadLengthConfig: begin
        int pick;
        pick = $urandom % 3;
        words.push_back({8'h01, (pick == 0) ? 8'd0 : (pick == 1) ? 8'd2 : 8'(2 + $urandom % 254), 80'($urandom)});
      end
      BadLengthSync: words.push_back({8'h02, ($urandom % 2) ? 8'd1 : 8'(1 + $urandom % 255), 80'($urandom)});
      LowPeriod: begin
        payload[95:88] = 8'($urandom % 3);
        words.push_back({8'h01, 8'h01, 80'd0});
        words.push_back(payload);
      end
      HighA, EdgeA, ZeroA: begin
        payload[87:72] = (kind == ZeroA) ? 16'h0000 : (kind == EdgeA) ? 16'h8001 : 16'h8001 + 16'($urandom % 32767);
        words.push_back({8'h01, 8'h01, 80'd0});
        words.push_back(payload);
      end
      default: ;
    endcase
    sum = '0;
    foreach (words[i]) sum ^= words[i];
    words.push_back(~sum);
    if (kind == BadCheck || kind == BadCheckSync) begin
      logic [95:0] flip;
      flip = 96'd1 << ($urandom % 96);
      words[$size(words)-1] = words[$size(words)-1] ^ flip;
    end
    if (kind == CutAfterHeader || kind == CutSync) cut = 1;
    if (kind == CutAfterPayload) cut = 2;

    case (kind)
      StrayTag: send(1'b1, {$urandom, $urandom, $urandom});
      Sample: send(1'b0, '0);
      FrontEndClear: begin
        int n;
        n = 1 + $urandom % 4;
        for (int i = 0; i < n; i++) cycle(1'b0, '0, 1'b0, 1'b0, 1'b1);
      end
      CoreReset: begin
        rst_n = 1'b0;
        #3;
        model_reset();
        @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
      default: begin
        foreach (words[i]) begin
          if (i == cut) begin
            send(1'b0, '0);
            break;
          end
          send(1'b1, words[i]);
        end
      end
    endcase
  endtask

  // -------------------------------------------------------------------------
  // Directed cases, then a random stream
  // -------------------------------------------------------------------------

  int kind_count [Kinds];

  task automatic run_kind(kind_t kind);
    kind_count[kind]++;
    send_packet(kind);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model_reset();

    // The reset falls after time zero, so that flops behind a clock gate
    // that is off see its edge
    #1;
    rst_n = 1'b0;
    #19;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Headers before the first sample word after reset are ignored
    run_kind(GoodConfig);
    run_kind(GoodSync);
    cycle(1'b0, '0, 1'b0, 1'b1, 1'b0);
    run_kind(Sample);

    // Every kind once, each followed by a good packet
    for (int k = 0; k < Kinds; k++) begin
      run_kind(kind_t'(k));
      run_kind(Sample);
      run_kind(GoodConfig);
      cycle(1'b0, '0, 1'b0, 1'b1, 1'b0);
    end

    // Back-to-back packets, the later one is applied
    run_kind(GoodConfig);
    run_kind(GoodConfig);
    cycle(1'b0, '0, 1'b0, 1'b1, 1'b0);

    // A check word at the apply edge stays pending
    begin
      logic [95:0] header;
      logic [95:0] payload;
      header = {8'h01, 8'h01, 80'd0};
      payload = random_payload();
      send(1'b1, header);
      send(1'b1, payload);
      cycle(1'b1, ~(header ^ payload), 1'b0, 1'b1, 1'b0);
      cycle(1'b0, '0, 1'b0, 1'b0, 1'b0);
      cycle(1'b0, '0, 1'b0, 1'b1, 1'b0);
    end

    // Random stream, weighted towards good packets
    for (int n = 0; n < 4000; n++) begin
      int pick;
      pick = $urandom % 40;
      if (pick < 10) run_kind(GoodConfig);
      else if (pick < 14) run_kind(GoodSync);
      else if (pick < 22) run_kind(Sample);
      else if (pick < 23) run_kind(CoreReset);
      else run_kind(kind_t'($urandom % Kinds));
    end

    $display("errors %0d, syncs %0d, configurations %0d", n_errors, n_syncs, n_configs);
    for (int k = 0; k < Kinds; k++) begin
      if (kind_count[k] == 0) begin
        $display("ERROR: case %s not run", kind_t'(k));
        errors++;
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
