// ===========================================================================
// fdc_parser.sv : configuration packets and active configuration
// ===========================================================================

module fdc_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fe_clear,

  // Words from the input unit
  input  logic        tag_valid,
  input  logic [95:0] tag_data,
  input  logic        sample_valid,

  // Block start
  input  logic        cfg_apply,

  // Active configuration
  output logic [7:0]  cfg_period,
  output logic [7:0]  cfg_period_next,
  output logic [15:0] cfg_a,
  output logic [9:0]  cfg_q,
  output logic [15:0] cfg_a_next,
  output logic [9:0]  cfg_q_next,
  output logic [9:0]  cfg_r,
  output logic [9:0]  cfg_p0,
  output logic [9:0]  cfg_noise,
  output logic        cfg_mmse,

  // Events
  output logic        sync_req,
  output logic        cfg_error
);

  localparam logic [7:0] TypeConfig = 8'h01;
  localparam logic [7:0] TypeSync   = 8'h02;

  typedef enum logic [1:0] {
    WaitSample = 2'd0,
    Header     = 2'd1,
    Payload    = 2'd2,
    Check      = 2'd3
  } state_t;

  state_t      state;
  logic        is_sync;
  logic [95:0] checksum;

  // Payload held until its check word arrives
  logic [7:0]  new_period;
  logic [15:0] new_a;
  logic [9:0]  new_q;
  logic [9:0]  new_r;
  logic [9:0]  new_p0;
  logic [9:0]  new_noise;
  logic        new_mmse;

  // Completed packet waiting for the block start
  logic        pending;
  logic [7:0]  pend_period;
  logic [15:0] pend_a;
  logic [9:0]  pend_q;
  logic [9:0]  pend_r;
  logic [9:0]  pend_p0;
  logic [9:0]  pend_noise;
  logic        pend_mmse;

  // -------------------------------------------------------------------------
  // Word checks
  // -------------------------------------------------------------------------

  logic [7:0]  word_type;
  logic [7:0]  word_length;
  logic        header_config;
  logic        header_sync;
  logic [7:0]  word_period;
  logic [15:0] word_a;
  logic        payload_good;
  logic        check_good;
  logic        complete;

  assign word_type     = tag_data[95:88];
  assign word_length   = tag_data[87:80];
  assign header_config = (word_type == TypeConfig) & (word_length == 8'd1);
  assign header_sync   = (word_type == TypeSync) & (word_length == 8'd0);

  assign word_period   = tag_data[95:88];
  assign word_a        = tag_data[87:72];
  assign payload_good  = (word_period >= 8'd3) & (word_a <= 16'h8000) & (word_a != 16'd0);

  assign check_good    = &(checksum ^ tag_data);
  assign complete      = tag_valid & (state == Check) & check_good;

  // -------------------------------------------------------------------------
  // Packet state
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= WaitSample;
      is_sync   <= 1'b0;
      sync_req  <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      sync_req  <= 1'b0;
      cfg_error <= 1'b0;

      if (fe_clear) begin
        state <= WaitSample;
      end else if (sample_valid) begin
        // A sample word inside a packet drops the packet, and is itself
        // the sample word that lets the next header in
        if (state == Payload || state == Check) begin
          cfg_error <= 1'b1;
        end
        state <= Header;
      end else if (tag_valid) begin
        case (state)
          Header: begin
            is_sync <= header_sync;
            if (header_config) begin
              state <= Payload;
            end else if (header_sync) begin
              state <= Check;
            end else begin
              state     <= WaitSample;
              cfg_error <= 1'b1;
            end
          end

          Payload: begin
            if (payload_good) begin
              state <= Check;
            end else begin
              state     <= WaitSample;
              cfg_error <= 1'b1;
            end
          end

          Check: begin
            if (check_good) begin
              state    <= Header;
              sync_req <= is_sync;
            end else begin
              state     <= WaitSample;
              cfg_error <= 1'b1;
            end
          end

          default: begin
            state <= WaitSample;
          end
        endcase
      end
    end
  end

  // -------------------------------------------------------------------------
  // Clock gates
  // -------------------------------------------------------------------------

  // Packet registers load on tagged words, the active configuration only
  // at a block start with a packet pending
  logic active_enable;
  logic clk_packet;
  logic clk_active;

  assign active_enable = cfg_apply & pending;

  fdc_cg u_cg_packet (
    .clk         (clk),
    .enable      (tag_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_packet)
  );

  fdc_cg u_cg_active (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_active)
  );

  // Running XOR of the header and payload
  always_ff @(posedge clk_packet) begin
    if (state == Header) begin
      checksum <= tag_data;
    end else begin
      checksum <= checksum ^ tag_data;
    end
  end

  always_ff @(posedge clk_packet) begin
    if (state == Payload) begin
      new_period <= tag_data[95:88];
      new_a      <= tag_data[87:72];
      new_q      <= tag_data[71:62];
      new_r      <= tag_data[61:52];
      new_p0     <= tag_data[51:42];
      new_noise  <= tag_data[41:32];
      new_mmse   <= tag_data[31];
    end
  end

  // -------------------------------------------------------------------------
  // Pending configuration
  // -------------------------------------------------------------------------

  // A packet that completes at the block start edge stays pending for the
  // next block, because the apply takes the value from before the edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (complete && !is_sync) begin
      pending <= 1'b1;
    end else if (cfg_apply) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_packet) begin
    if (complete && !is_sync) begin
      pend_period <= new_period;
      pend_a      <= new_a;
      pend_q      <= new_q;
      pend_r      <= new_r;
      pend_p0     <= new_p0;
      pend_noise  <= new_noise;
      pend_mmse   <= new_mmse;
    end
  end

  // -------------------------------------------------------------------------
  // Active configuration
  // -------------------------------------------------------------------------

  always_ff @(posedge clk_active or negedge rst_n) begin
    if (!rst_n) begin
      cfg_period <= 8'd16;
      cfg_a      <= 16'h8000;
      cfg_q      <= 10'h160;
      cfg_r      <= 10'h1E0;
      cfg_p0     <= 10'h3FF;
      cfg_noise  <= 10'h1E0;
      cfg_mmse   <= 1'b0;
    end else begin
      cfg_period <= pend_period;
      cfg_a      <= pend_a;
      cfg_q      <= pend_q;
      cfg_r      <= pend_r;
      cfg_p0     <= pend_p0;
      cfg_noise  <= pend_noise;
      cfg_mmse   <= pend_mmse;
    end
  end

  // Settings that take effect at a block start in this cycle
  assign cfg_period_next = pending ? pend_period : cfg_period;
  assign cfg_a_next      = pending ? pend_a : cfg_a;
  assign cfg_q_next      = pending ? pend_q : cfg_q;

endmodule
