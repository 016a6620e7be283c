// ===========================================================================
// fdc_xbar.sv : transform bank crossbar and port arbitration
// ===========================================================================

module fdc_xbar #(
  parameter int NUM_BUTTERFLIES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,

  output logic [3:0]                    bank_wr_en,
  output logic [35:0]                   bank_wr_addr,
  output logic [127:0]                  bank_wr_data,
  output logic [3:0]                    bank_rd_en,
  output logic [35:0]                   bank_rd_addr,
  input  logic [127:0]                  bank_rd_data,

  input  logic [3:0]                    ld_wr_en,
  input  logic [35:0]                   ld_wr_addr,
  input  logic [127:0]                  ld_wr_data,

  input  logic [3:0]                    cb_rd_en,
  input  logic [35:0]                   cb_rd_addr,
  input  logic [3:0]                    cb_wr_en,
  input  logic [35:0]                   cb_wr_addr,
  input  logic [127:0]                  cb_wr_data,

  input  logic [3:0]                    out_rd_en,
  input  logic [35:0]                   out_rd_addr,
  output logic                          out_rd_grant,

  input  logic [3:0]                    fft_rd_en,
  input  logic [35:0]                   fft_rd_addr,
  input  logic [4*NUM_BUTTERFLIES-1:0]  fft_op_bank,
  input  logic [3:0]                    fft_wr_en,
  input  logic [35:0]                   fft_wr_addr,
  input  logic [7:0]                    fft_wr_sel,

  output logic [32*NUM_BUTTERFLIES-1:0] bf_operand_a,
  output logic [32*NUM_BUTTERFLIES-1:0] bf_operand_b,
  input  logic [32*NUM_BUTTERFLIES-1:0] bf_result_x,
  input  logic [32*NUM_BUTTERFLIES-1:0] bf_result_y
);

  localparam int OPERANDS = 2 * NUM_BUTTERFLIES;

  // =========================================================================
  // Read ports
  // =========================================================================
  // The grant looks only at the transform engine's and the combiner's
  // request registers, never at the output unit's request.

  assign out_rd_grant = ~(|fft_rd_en) & ~(|cb_rd_en);

  // The macro reads its address only with a request, so the output unit's
  // address is the default and its late request selects nothing.
  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    assign bank_rd_en[bank] = fft_rd_en[bank] | cb_rd_en[bank] | out_rd_en[bank];
    assign bank_rd_addr[9*bank+:9] = cb_rd_en[bank]  ? cb_rd_addr[9*bank+:9]
                                   : fft_rd_en[bank] ? fft_rd_addr[9*bank+:9]
                                   : out_rd_addr[9*bank+:9];
  end

  // =========================================================================
  // Operand crossbar
  // =========================================================================
  // Each operand takes the read data of its bank. The register behind
  // it, with the forward pre-adder, is the butterfly's first stage.

  logic [31:0] read_word [3:0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_read_word
    assign read_word[bank] = bank_rd_data[32*bank+:32];
  end

  for (genvar b = 0; b < NUM_BUTTERFLIES; b++) begin : g_operand
    assign bf_operand_a[32*b+:32] = read_word[fft_op_bank[4*b+:2]];
    assign bf_operand_b[32*b+:32] = read_word[fft_op_bank[4*b+2+:2]];
  end

  // =========================================================================
  // Write crossbar register
  // =========================================================================
  // Result o is X of butterfly o/2 for even o and Y for odd o.

  logic [31:0] result_word [3:0];

  for (genvar o = 0; o < 4; o++) begin : g_result
    if (o < OPERANDS) begin : g_used
      if (o % 2 == 0) begin : g_x
        assign result_word[o] = bf_result_x[32*(o/2)+:32];
      end else begin : g_y
        assign result_word[o] = bf_result_y[32*(o/2)+:32];
      end
    end else begin : g_unused
      assign result_word[o] = '0;
    end
  end

  logic [3:0]   fft_write_en;
  logic [35:0]  fft_write_addr;
  logic [127:0] fft_write_data;

  // A copy of the write enable drives only the bank request, so that the
  // wrappers' port gates do not wait for the buffering of the select nets.
  (* keep *) logic [3:0] fft_write_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_write_en <= '0;
      fft_write_request <= '0;
      fft_write_addr <= '0;
    end else begin
      fft_write_en <= fft_wr_en;
      fft_write_request <= fft_wr_en;
      fft_write_addr <= fft_wr_addr;
    end
  end

  // Data only reaches a bank while its enable is set.
  for (genvar bank = 0; bank < 4; bank++) begin : g_write_data
    always_ff @(posedge clk) begin
      fft_write_data[32*bank+:32] <= result_word[fft_wr_sel[2*bank+:2]];
    end
  end

  // =========================================================================
  // Write ports
  // =========================================================================
  // The schedule keeps the loader and the combiner apart: the combiner
  // writes only after its own reads, and the loader only after the next
  // transform reads. A flag set by combiner reads and cleared by transform
  // reads therefore selects between them, and neither request net drives
  // the 41 select inputs of a bank. A wrapper loads its address and data
  // only with a write request, so the value between writes is free.

  logic combine_writes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_writes <= 1'b0;
    end else if (|cb_rd_en) begin
      combine_writes <= 1'b1;
    end else if (|fft_rd_en) begin
      combine_writes <= 1'b0;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    assign bank_wr_en[bank] = ld_wr_en[bank] | cb_wr_en[bank] | fft_write_request[bank];

    always_comb begin
      if (fft_write_en[bank]) begin
        bank_wr_addr[9*bank+:9]   = fft_write_addr[9*bank+:9];
        bank_wr_data[32*bank+:32] = fft_write_data[32*bank+:32];
      end else if (combine_writes) begin
        bank_wr_addr[9*bank+:9]   = cb_wr_addr[9*bank+:9];
        bank_wr_data[32*bank+:32] = cb_wr_data[32*bank+:32];
      end else begin
        bank_wr_addr[9*bank+:9]   = ld_wr_addr[9*bank+:9];
        bank_wr_data[32*bank+:32] = ld_wr_data[32*bank+:32];
      end
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================
  // Port collisions, and the butterfly loop: a transform read
  // presented in cycle t must be written back to the same bank and word
  // by a write presented in cycle t + 7. With the macro latching the
  // read address at the edge that ends cycle t and writing at the edge
  // that ends cycle t + 8, that is the loop budget of 8 cycles.

  localparam int LOOP_CYCLES = 8;
  localparam int WRITE_DELAY = LOOP_CYCLES - 1;

  logic [3:0]  loop_read_en   [1:WRITE_DELAY];
  logic [35:0] loop_read_addr [1:WRITE_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= WRITE_DELAY; s++) begin
        loop_read_en[s] <= '0;
        loop_read_addr[s] <= '0;
      end
    end else begin
      loop_read_en[1] <= fft_rd_en;
      loop_read_addr[1] <= fft_rd_addr;
      for (int s = 2; s <= WRITE_DELAY; s++) begin
        loop_read_en[s] <= loop_read_en[s-1];
        loop_read_addr[s] <= loop_read_addr[s-1];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
      end else begin
        write_collision: assert (!(ld_wr_en[bank] && cb_wr_en[bank])
                              && !(ld_wr_en[bank] && fft_write_en[bank])
                              && !(cb_wr_en[bank] && fft_write_en[bank]));
        read_collision: assert (!(fft_rd_en[bank] && cb_rd_en[bank])
                             && !(fft_rd_en[bank] && out_rd_en[bank])
                             && !(cb_rd_en[bank] && out_rd_en[bank]));
        write_source: assert (!(cb_wr_en[bank] && !combine_writes)
                           && !(ld_wr_en[bank] && combine_writes));
        write_copy: assert (fft_write_request[bank] == fft_write_en[bank]);
        loop_budget: assert (loop_read_en[WRITE_DELAY][bank] == fft_write_en[bank]
                          && (!fft_write_en[bank]
                              || loop_read_addr[WRITE_DELAY][9*bank+:9] == fft_write_addr[9*bank+:9]));
      end
    end
  end

endmodule
