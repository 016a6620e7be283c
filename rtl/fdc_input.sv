// ===========================================================================
// fdc_input.sv : sample writes to the input buffers, block counting
// ===========================================================================

module fdc_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Front-end FIFO
  input  logic        fifo_valid,
  input  logic [96:0] fifo_data,
  output logic        fifo_ready,
  input  logic        fe_clear,

  // Parser
  output logic        tag_valid,
  output logic [95:0] tag_data,
  output logic        sample_valid,
  input  logic        sync_req,
  input  logic [7:0]  cfg_period_next,

  // Input buffer write ports
  output logic        ib0_wr_en,
  output logic [8:0]  ib0_wr_addr,
  output logic [31:0] ib0_wr_data,
  output logic        ib1_wr_en,
  output logic [8:0]  ib1_wr_addr,
  output logic [31:0] ib1_wr_data,

  // Block schedule
  output logic        blk_done,
  output logic        blk_in_half,
  output logic        blk_prev_valid,
  output logic        blk_pilot,

  // Loader progress, for the slot overwrite check
  input  logic        ld_busy,
  input  logic        ld_old_half,
  input  logic [8:0]  ld_step
);

  // Each word takes two cycles: first and second write of a sample word,
  // or the parser cycle and one idle cycle of a tagged word. The idle cycle
  // lets a synchronization packet act before the next sample word.
  logic        held;
  logic        second;
  logic [96:0] word;

  logic [6:0]  sample_index;
  logic        in_half;
  logic        prev_valid;
  logic        synced;
  logic [7:0]  countdown;

  logic        is_sample;
  logic        write_first;
  logic        write_second;

  // -------------------------------------------------------------------------
  // Word register
  // -------------------------------------------------------------------------

  assign fifo_ready = ~fe_clear & (~held | second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held   <= 1'b0;
      second <= 1'b0;
    end else if (fe_clear) begin
      held   <= 1'b0;
      second <= 1'b0;
    end else if (fifo_valid && fifo_ready) begin
      held   <= 1'b1;
      second <= 1'b0;
    end else if (held && !second) begin
      second <= 1'b1;
    end else begin
      held   <= 1'b0;
      second <= 1'b0;
    end
  end

  // The word register is clocked only when a word is taken
  logic word_enable;
  logic clk_word;

  assign word_enable = fifo_valid & fifo_ready;

  fdc_cg u_cg_word (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_word)
  );

  always_ff @(posedge clk_word) begin
    word <= fifo_data;
  end

  assign is_sample    = held & ~word[96] & ~fe_clear;
  assign write_first  = is_sample & ~second;
  assign write_second = is_sample & second;

  // -------------------------------------------------------------------------
  // Parser words
  // -------------------------------------------------------------------------

  assign tag_valid    = held & word[96] & ~second & ~fe_clear;
  assign tag_data     = word[95:0];
  assign sample_valid = write_first;

  // -------------------------------------------------------------------------
  // Input buffer writes
  // -------------------------------------------------------------------------

  // Branches 0 and 2 in the first cycle, 1 and 3 in the second
  assign ib0_wr_en   = is_sample;
  assign ib1_wr_en   = is_sample;
  assign ib0_wr_addr = {second, in_half, sample_index};
  assign ib1_wr_addr = {second, in_half, sample_index};
  assign ib0_wr_data = second ? {8'd0, word[47:24]} : {8'd0, word[23:0]};
  assign ib1_wr_data = second ? {8'd0, word[95:72]} : {8'd0, word[71:48]};

  // -------------------------------------------------------------------------
  // Block and pilot phase
  // -------------------------------------------------------------------------

  // The front-end clear gates the block end last, because it arrives late
  // through a wide fanout from its synchronizer.
  logic block_end;

  assign block_end      = held & second & ~word[96] & (sample_index == 7'd127);
  assign blk_done       = block_end & ~fe_clear;
  assign blk_in_half    = in_half;
  assign blk_prev_valid = prev_valid;
  assign blk_pilot      = synced & (countdown == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
      in_half      <= 1'b0;
      prev_valid   <= 1'b0;
    end else if (fe_clear || sync_req) begin
      sample_index <= '0;
      prev_valid   <= 1'b0;
    end else if (write_second) begin
      sample_index <= sample_index + 7'd1;
      if (blk_done) begin
        in_half    <= ~in_half;
        prev_valid <= 1'b1;
      end
    end
  end

  // The front-end reset leaves the pilot phase as it is
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced    <= 1'b0;
      countdown <= '0;
    end else if (!fe_clear) begin
      if (sync_req) begin
        synced    <= 1'b1;
        countdown <= 8'd2;
      end else if (block_end && synced) begin
        if (countdown == 8'd0) begin
          countdown <= cfg_period_next - 8'd1;
        end else begin
          countdown <= countdown - 8'd1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Slot overwrite check
  // -------------------------------------------------------------------------

  // A slot of the half that the loader reads as the previous half must not
  // be written before the loader has read it. The loader reads slot j of
  // branch bit b at step 2j + b, and a write request reaches the macro one
  // edge after the read of the same step, so a write is safe up to the
  // loader's current step.
  logic overwrite;

  assign overwrite = is_sample & ld_busy & (in_half == ld_old_half) &
                     ({1'b0, sample_index, second} > ld_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      slot_not_read: assert (!overwrite);
    end
  end

endmodule
