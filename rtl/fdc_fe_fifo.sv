// ===========================================================================
// fdc_fe_fifo.sv : front-end to core asynchronous FIFO
// ===========================================================================

module fdc_fe_fifo (
  // Front-end side
  input  logic        clk_fe,
  input  logic        fe_rst_n,
  input  logic        fe_core_rst_n,
  input  logic        fe_valid,
  input  logic [96:0] fe_data,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_fe_async_n,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [96:0] rd_data,
  output logic        fe_clear,
  output logic        overflow
);

  logic [96:0] entry [8];
  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;

  // -------------------------------------------------------------------------
  // Write side (clk_fe)
  // -------------------------------------------------------------------------

  // Either reset holds the write side empty. Both inputs come from reset
  // synchronizers, so the AND cannot glitch.
  logic       write_rst_n;
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_fe;
  logic       full;
  logic       push;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_bin_after;
  logic [3:0] wr_gray_after;
  logic [2:0] wr_addr;
  logic       write_en;
  logic       discard;
  logic       overflow_fe;

  assign write_rst_n = fe_rst_n & fe_core_rst_n;

  fdc_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_rd_gray_sync (
    .clk   (clk_fe),
    .rst_n (write_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_fe)
  );

  assign push          = fe_valid & ~full;
  assign wr_bin_next   = wr_bin + 4'd1;
  assign wr_bin_after  = push ? wr_bin_next : wr_bin;
  assign wr_gray_after = wr_bin_after ^ (wr_bin_after >> 1);

  always_ff @(posedge clk_fe or negedge write_rst_n) begin
    if (!write_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // The words are written only while the write side is out of reset, at
  // the slot of an address register and under a full flag that have no
  // asynchronous clear. At the edge where a reset lands, the pointers and
  // the read pointer synchronizer clear with skew, but the address and the
  // flag hold still, so that edge can only write the free slot that the
  // read side has not been shown. The full flag compares the pointer after
  // this edge with the read pointer before it, so it frees a slot one
  // clk_fe edge later than the pointers show it, and never too early.
  always_ff @(posedge clk_fe) begin
    if (!write_rst_n) begin
      wr_addr <= '0;
      full    <= 1'b0;
    end else begin
      if (push) begin
        wr_addr <= wr_addr + 3'd1;
      end
      full <= (wr_gray_after == {~rd_gray_fe[3:2], rd_gray_fe[1:0]});
    end
  end

  assign write_en = push & write_rst_n;

  always_ff @(posedge clk_fe) begin
    if (write_en) begin
      entry[wr_addr] <= fe_data;
    end
  end

  // Overflow flag, cleared only by the core reset. The discard is
  // registered in the write side's own reset, which clears a value caught
  // at the edge where that reset lands before the flag takes it.
  always_ff @(posedge clk_fe or negedge write_rst_n) begin
    if (!write_rst_n) begin
      discard <= 1'b0;
    end else begin
      discard <= fe_valid & full;
    end
  end

  always_ff @(posedge clk_fe or negedge fe_core_rst_n) begin
    if (!fe_core_rst_n) begin
      overflow_fe <= 1'b0;
    end else if (discard) begin
      overflow_fe <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Read side (clk)
  // -------------------------------------------------------------------------

  logic       fe_rst_level_n;
  logic [3:0] wr_gray_core;
  logic [3:0] rd_bin_next;
  logic       pop;

  fdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fe_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_fe_async_n),
    .q     (fe_rst_level_n)
  );

  assign fe_clear = ~fe_rst_level_n;

  // Two stages more than the clear, so that the clear is seen before the
  // pointer of a reset write side arrives
  fdc_sync #(
    .WIDTH  (4),
    .STAGES (4)
  ) u_wr_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_core)
  );

  assign rd_valid    = ~fe_clear & (rd_gray != wr_gray_core);
  assign pop         = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_data     = entry[rd_bin[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (fe_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  fdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_fe),
    .q     (overflow)
  );

endmodule
