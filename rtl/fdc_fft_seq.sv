// ===========================================================================
// fdc_fft_seq.sv : transform pass and butterfly sequencer
// ===========================================================================

module fdc_fft_seq #(
  parameter int NUM_BUTTERFLIES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          fft_start,
  input  logic                          fft_inverse,
  input  logic [1:0]                    fft_branch,
  input  logic                          bank_half,
  output logic                          fft_done,

  output logic [3:0]                    fft_rd_en,
  output logic [35:0]                   fft_rd_addr,
  output logic [4*NUM_BUTTERFLIES-1:0]  fft_op_bank,
  output logic [3:0]                    fft_wr_en,
  output logic [35:0]                   fft_wr_addr,
  output logic [7:0]                    fft_wr_sel,

  output logic                          bf_inverse,
  output logic [32*NUM_BUTTERFLIES-1:0] bf_twiddle
);

  // A third butterfly unit would find no free bank port. The instance
  // below names a module that does not exist, so that simulation and
  // synthesis both stop at elaboration for any other count.
  if (NUM_BUTTERFLIES != 1 && NUM_BUTTERFLIES != 2) begin : g_unsupported
    fdc_num_butterflies_must_be_1_or_2 u_reject ();
  end

  localparam int OPERANDS     = 2 * NUM_BUTTERFLIES;
  localparam int ISSUE_CYCLES = 128 / NUM_BUTTERFLIES;
  localparam int DRAIN_CYCLES = 8;
  localparam int PASS_CYCLES  = ISSUE_CYCLES + DRAIN_CYCLES;

  // Butterfly timing, by the cycle in which each output is valid.
  // Cycle 0 presents the read request to the banks.
  //   0  fft_rd_en, fft_rd_addr
  //   2  fft_op_bank (read data arrives)
  //   2  bf_twiddle (registered in the butterfly)
  //   6  fft_wr_en, fft_wr_addr, fft_wr_sel (into the write crossbar register)
  //   9  fft_done, after the last write at the edge that ends cycle 8
  localparam int WRITE_MAP_CYCLE = 6;

  // =========================================================================
  // Index functions
  // =========================================================================

  // Insert a zero at bit 'span_bit' of a 7-bit index.
  function automatic logic [7:0] insert_zero(input logic [6:0] index, input logic [2:0] span_bit);
    logic [7:0] wide;
    logic [7:0] low_mask;
    wide = {1'b0, index};
    low_mask = (8'd1 << span_bit) - 8'd1;
    insert_zero = ((wide << 1) & ~(low_mask << 1) & ~(8'd1 << span_bit)) | (wide & low_mask);
  endfunction

`include "fdc_twiddle.svh"

  // =========================================================================
  // Pass and cycle counters
  // =========================================================================

  logic       running;
  logic [2:0] pass;
  logic [7:0] cycle;
  logic       inverse;
  logic [1:0] branch;
  logic       half;
  logic       pass_end;
  logic       issue;
  logic       issue_last;

  assign pass_end = (cycle == 8'(PASS_CYCLES - 1));
  assign issue = running && (cycle < 8'(ISSUE_CYCLES));
  assign issue_last = issue && (pass == 3'd7) && (cycle == 8'(ISSUE_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass <= 3'd0;
      cycle <= 8'd0;
      inverse <= 1'b0;
      branch <= 2'd0;
      half <= 1'b0;
    end else if (fft_start) begin
      running <= 1'b1;
      pass <= 3'd0;
      cycle <= 8'd0;
      inverse <= fft_inverse;
      branch <= fft_inverse ? 2'd0 : fft_branch;
      half <= bank_half;
    end else if (running) begin
      if (pass_end) begin
        cycle <= 8'd0;
        pass <= pass + 3'd1;
        if (pass == 3'd7) begin
          running <= 1'b0;
        end
      end else begin
        cycle <= cycle + 8'd1;
      end
    end
  end

  assign bf_inverse = inverse;

  // =========================================================================
  // Issue pipeline
  // =========================================================================
  // Butterfly b of issue cycle c has the index i = c * NUM_BUTTERFLIES + b
  // and pairs the elements n = i with a zero inserted at the span bit k,
  // and n + 2^k. The butterflies of one cycle then differ in n[0] above
  // span 1 and in n[1] alone at span 1, so the four operands use four
  // banks. Only the cycle and k travel down the pipeline, and each
  // stage that needs them expands them again.

  localparam int CYCLE_BITS  = (NUM_BUTTERFLIES == 2) ? 6 : 7;
  localparam int READ_STAGE  = 0;
  localparam int TABLE_STAGE = 1;
  localparam int BANK_STAGE  = 2;
  localparam int WRITE_STAGE = WRITE_MAP_CYCLE;

  logic [CYCLE_BITS-1:0] cycle_pipe [WRITE_STAGE:0];
  logic [2:0]            span_pipe  [WRITE_STAGE:0];
  logic                  valid_pipe [WRITE_STAGE:0];
  logic                  last_pipe  [WRITE_STAGE:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= WRITE_STAGE; s++) begin
        cycle_pipe[s] <= '0;
        span_pipe[s] <= 3'd0;
        valid_pipe[s] <= 1'b0;
        last_pipe[s] <= 1'b0;
      end
    end else begin
      cycle_pipe[0] <= cycle[CYCLE_BITS-1:0];
      span_pipe[0] <= inverse ? pass : 3'd7 - pass;
      valid_pipe[0] <= issue;
      last_pipe[0] <= issue_last;
      for (int s = 1; s <= WRITE_STAGE; s++) begin
        cycle_pipe[s] <= cycle_pipe[s-1];
        span_pipe[s] <= span_pipe[s-1];
        valid_pipe[s] <= valid_pipe[s-1];
        last_pipe[s] <= last_pipe[s-1];
      end
    end
  end

  // Operand o is A of butterfly o / 2 for even o and B for odd o. The
  // inserted zero leaves the parity of n equal to that of i.
  function automatic logic [5:0] operand_word(input logic [CYCLE_BITS-1:0] issue_cycle, input logic [2:0] span_bit, input int o);
    logic [6:0] index;
    logic [7:0] element;
    index = 7'(issue_cycle * NUM_BUTTERFLIES + o / 2);
    element = insert_zero(index, span_bit) | ((o % 2 == 1) ? 8'd1 << span_bit : 8'd0);
    operand_word = element[7:2];
  endfunction

  function automatic logic [1:0] operand_bank(input logic [CYCLE_BITS-1:0] issue_cycle, input logic [2:0] span_bit, input int o);
    logic [6:0] index;
    logic       low_bit;
    index = 7'(issue_cycle * NUM_BUTTERFLIES + o / 2);
    low_bit = (span_bit == 3'd0) ? (o % 2 == 1) : index[0];
    operand_bank = {low_bit, ^index ^ (o % 2 == 1)} + branch;
  endfunction

  // =========================================================================
  // Bank requests
  // =========================================================================
  // An operand is read from and written back to the same bank and word,
  // and the write crossbar takes result o for operand o.

  logic [3:0]            read_en_next;
  logic [35:0]           read_addr_next;
  logic [3:0]            write_en_next;
  logic [35:0]           write_addr_next;
  logic [7:0]            write_sel_next;
  logic [2*OPERANDS-1:0] op_bank_next;

  always_comb begin
    read_en_next = '0;
    read_addr_next = '0;
    write_en_next = '0;
    write_addr_next = '0;
    write_sel_next = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int o = 0; o < OPERANDS; o++) begin
        if (valid_pipe[READ_STAGE] && operand_bank(cycle_pipe[READ_STAGE], span_pipe[READ_STAGE], o) == 2'(bank)) begin
          read_en_next[bank] = 1'b1;
          read_addr_next[9*bank+:9] = read_addr_next[9*bank+:9] | {half, branch, operand_word(cycle_pipe[READ_STAGE], span_pipe[READ_STAGE], o)};
        end
        if (valid_pipe[WRITE_STAGE] && operand_bank(cycle_pipe[WRITE_STAGE], span_pipe[WRITE_STAGE], o) == 2'(bank)) begin
          write_en_next[bank] = 1'b1;
          write_addr_next[9*bank+:9] = write_addr_next[9*bank+:9] | {half, branch, operand_word(cycle_pipe[WRITE_STAGE], span_pipe[WRITE_STAGE], o)};
          write_sel_next[2*bank+:2] = write_sel_next[2*bank+:2] | 2'(o);
        end
      end
    end
    for (int o = 0; o < OPERANDS; o++) begin
      op_bank_next[2*o+:2] = operand_bank(cycle_pipe[BANK_STAGE], span_pipe[BANK_STAGE], o);
    end
  end

  logic last_write;
  logic last_write_1;
  logic last_write_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_rd_en <= '0;
      fft_rd_addr <= '0;
      fft_op_bank <= '0;
      fft_wr_en <= '0;
      fft_wr_addr <= '0;
      fft_wr_sel <= '0;
      last_write <= 1'b0;
      last_write_1 <= 1'b0;
      last_write_2 <= 1'b0;
      fft_done <= 1'b0;
    end else begin
      fft_rd_en <= read_en_next;
      fft_rd_addr <= read_addr_next;
      fft_op_bank <= op_bank_next;
      fft_wr_en <= write_en_next;
      fft_wr_addr <= write_addr_next;
      fft_wr_sel <= write_sel_next;
      last_write <= last_pipe[WRITE_STAGE];
      last_write_1 <= last_write;
      last_write_2 <= last_write_1;
      fft_done <= last_write_2;
    end
  end

  // =========================================================================
  // Twiddles
  // =========================================================================
  // The index is m = (i << (7 - k)) mod 128 in both directions. The
  // table holds the quarter wave Q(j) = S(j), j = 0 to 64, so that
  // S(m) = Q(m) and C(m) = Q(64 - m) up to m = 64, and beyond it
  // S(m) = Q(128 - m) and C(m) = -Q(m - 64). The output is the forward
  // twiddle C - jS or the inverse twiddle C + jS as {re, im}.

  for (genvar b = 0; b < NUM_BUTTERFLIES; b++) begin : g_twiddle
    logic [6:0]  index;
    logic [6:0]  angle;
    logic [6:0]  sine_index;
    logic [6:0]  cosine_index;
    logic        cosine_negative;
    logic [14:0] sine_magnitude;
    logic [14:0] cosine_magnitude;
    logic        cosine_negative_1;
    logic [14:0] cosine;
    logic [14:0] sine;
    logic [15:0] twiddle_re;
    logic [15:0] twiddle_im;

    assign index = 7'(cycle_pipe[TABLE_STAGE] * NUM_BUTTERFLIES + b);
    assign angle = 7'({index, 7'd0} >> span_pipe[TABLE_STAGE]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sine_index <= '0;
        cosine_index <= '0;
        cosine_negative <= 1'b0;
      end else if (angle > 7'd64) begin
        sine_index <= 7'd0 - angle;
        cosine_index <= angle - 7'd64;
        cosine_negative <= 1'b1;
      end else begin
        sine_index <= angle;
        cosine_index <= 7'd64 - angle;
        cosine_negative <= 1'b0;
      end
    end

    assign sine_magnitude = quarter_wave(sine_index);
    assign cosine_magnitude = quarter_wave(cosine_index);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cosine_negative_1 <= 1'b0;
        cosine <= '0;
        sine <= '0;
      end else begin
        cosine_negative_1 <= cosine_negative;
        cosine <= cosine_magnitude;
        sine <= sine_magnitude;
      end
    end

    // Registered inside the butterfly, next to its multipliers
    assign twiddle_re = cosine_negative_1 ? 16'd0 - {1'b0, cosine} : {1'b0, cosine};
    assign twiddle_im = inverse ? {1'b0, sine} : 16'd0 - {1'b0, sine};
    assign bf_twiddle[32*b+:32] = {twiddle_re, twiddle_im};
  end

  // =========================================================================
  // Checks
  // =========================================================================

  // The last write request leaves this unit three cycles before done.
  logic write_seen_1;
  logic write_seen_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen_1 <= 1'b0;
      write_seen_2 <= 1'b0;
    end else begin
      write_seen_1 <= |fft_wr_en;
      write_seen_2 <= write_seen_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (fft_start) begin
        start_while_running: assert (!running && !valid_pipe[WRITE_STAGE] && !last_write && !last_write_1 && !last_write_2);
      end
      if (fft_done) begin
        done_after_last_write: assert (fft_wr_en == 4'd0 && !write_seen_1 && !write_seen_2);
      end
    end
  end

endmodule
