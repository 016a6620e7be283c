// ===========================================================================
// fdc_loader.sv : window load from input buffers to banks
// ===========================================================================

module fdc_loader (
  input  logic         clk,
  input  logic         rst_n,

  // Schedule
  input  logic         load_start,
  input  logic         load_prev_valid,
  input  logic         load_in_half,
  input  logic         load_bank_half,
  output logic         load_done,

  // Input buffer read ports
  output logic         ib0_rd_en,
  output logic [8:0]   ib0_rd_addr,
  input  logic [31:0]  ib0_rd_data,
  output logic         ib1_rd_en,
  output logic [8:0]   ib1_rd_addr,
  input  logic [31:0]  ib1_rd_data,

  // Bank write requests
  output logic [3:0]   ld_wr_en,
  output logic [35:0]  ld_wr_addr,
  output logic [127:0] ld_wr_data,

  // Progress, for the slot overwrite check
  output logic         ld_busy,
  output logic         ld_old_half,
  output logic [8:0]   ld_step
);

  logic       reading;
  logic [8:0] step;
  logic       prev_valid;
  logic       in_half;
  logic       bank_half;

  // -------------------------------------------------------------------------
  // Read sequence
  // -------------------------------------------------------------------------

  // Step 2i + b reads window index i of branch bit b from both buffers. The
  // first read goes out with the start pulse, in the cycle after the block's
  // last sample write, so that the writer of the next block can never pass
  // the loader in the old half.
  logic       issue;
  logic [8:0] issue_step;
  logic       issue_in_half;
  logic [7:0] index;
  logic       branch_bit;
  logic       slot_half;

  assign issue         = load_start | reading;
  assign issue_step    = load_start ? 9'd0 : step;
  assign issue_in_half = load_start ? load_in_half : in_half;
  assign index         = issue_step[8:1];
  assign branch_bit    = issue_step[0];
  assign slot_half     = index[7] ? issue_in_half : ~issue_in_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      step       <= '0;
      prev_valid <= 1'b0;
      in_half    <= 1'b0;
      bank_half  <= 1'b0;
    end else if (load_start) begin
      reading    <= 1'b1;
      step       <= 9'd1;
      prev_valid <= load_prev_valid;
      in_half    <= load_in_half;
      bank_half  <= load_bank_half;
    end else if (reading) begin
      step <= step + 9'd1;
      if (step == 9'd511) begin
        reading <= 1'b0;
      end
    end
  end

  assign ib0_rd_en   = issue;
  assign ib1_rd_en   = issue;
  assign ib0_rd_addr = {branch_bit, slot_half, index[6:0]};
  assign ib1_rd_addr = {branch_bit, slot_half, index[6:0]};

  // Position in the old half, 256 once the old half has been read
  assign ld_busy     = issue;
  assign ld_old_half = ~issue_in_half;
  assign ld_step     = index[7] ? 9'd256 : issue_step;

  // -------------------------------------------------------------------------
  // Read data alignment
  // -------------------------------------------------------------------------

  logic [1:0] data_valid;
  logic [7:0] data_index [2];
  logic [1:0] data_branch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else begin
      data_valid <= {data_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    data_index[0]  <= index;
    data_index[1]  <= data_index[0];
    data_branch[0] <= branch_bit;
    data_branch[1] <= data_branch[0];
  end

  // -------------------------------------------------------------------------
  // Bank mapping
  // -------------------------------------------------------------------------

  // Element n of branch r goes to bank (f(n) + r) mod 4. Branches 2 and 3
  // are two banks on from branches 0 and 1, so the pair never collides.
  logic [7:0]  element;
  logic        upper_bit;
  logic [1:0]  bank_low;
  logic [1:0]  bank_high;
  logic        zero_fill;
  logic [31:0] word_low;
  logic [31:0] word_high;
  logic [8:0]  addr_low;
  logic [8:0]  addr_high;

  assign element   = data_index[1];
  assign upper_bit = data_branch[1];
  assign bank_low  = {element[0], ^element} + {1'b0, upper_bit};
  assign bank_high = bank_low ^ 2'b10;
  assign zero_fill = ~element[7] & ~prev_valid;

  assign word_low  = zero_fill ? 32'd0 :
                     {ib0_rd_data[23:12], 4'd0, ib0_rd_data[11:0], 4'd0};
  assign word_high = zero_fill ? 32'd0 :
                     {ib1_rd_data[23:12], 4'd0, ib1_rd_data[11:0], 4'd0};
  assign addr_low  = {bank_half, 1'b0, upper_bit, element[7:2]};
  assign addr_high = {bank_half, 1'b1, upper_bit, element[7:2]};

  // -------------------------------------------------------------------------
  // Write request registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_wr_en <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        ld_wr_en[b] <= data_valid[1] &
                       ((bank_low == 2'(b)) | (bank_high == 2'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_low == 2'(b)) begin
        ld_wr_addr[9*b +: 9]   <= addr_low;
        ld_wr_data[32*b +: 32] <= word_low;
      end else begin
        ld_wr_addr[9*b +: 9]   <= addr_high;
        ld_wr_data[32*b +: 32] <= word_high;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Done
  // -------------------------------------------------------------------------

  // Done follows the last write request by two cycles, so that a read of
  // the same word in the cycle after done is clear of a registered crossbar
  // and the wrapper's write register.
  logic [1:0] tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail      <= '0;
      load_done <= 1'b0;
    end else begin
      tail      <= {tail[0], data_valid[1] & (element == 8'd255) & upper_bit};
      load_done <= tail[1];
    end
  end

endmodule
