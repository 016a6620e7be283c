// ===========================================================================
// scan_shift_tb.sv : shift test of the eight scan chains
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS = 8;
  localparam int    MAX_LENGTH = 4096;
  localparam time   PERIOD = 40ns;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fe_n = 1'b1;
  logic        fe_valid = 1'b0;
  logic [96:0] fe_data = '0;
  logic        dm_valid;
  logic        dm_ready = 1'b0;
  logic [31:0] dm_data;
  logic        dm_last;
  logic        st_cfg_error;
  logic        st_overrun;
  logic        st_fifo_overflow;
  logic        st_block_drop;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  fdc dut (.*);

  // Both clocks at the shift frequency, in phase
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_fe = ~clk_fe;

  // ===========================================================================
  // Chain lengths from the stitching report
  // ===========================================================================
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan: chain %0d length %0d out of range", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ===========================================================================
  // Pattern and comparison
  // ===========================================================================
  // Each chain shifts its own 16-bit LFSR sequence. The bit captured at
  // edge n must leave the chain after edge n + length - 1.
  logic [15:0] lfsr [CHAINS];
  bit          sent [CHAINS][2 * MAX_LENGTH];
  int          edges;
  int          errors [CHAINS];
  int          compared [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1357);
      errors[chain] = 0;
      compared[chain] = 0;
    end
    edges = 0;
  end

  initial begin
    @(posedge clk_core);
    forever begin
      @(negedge clk_core);

      // Compare what the last edge shifted out
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edges - length[chain];
        if (index >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][index]) begin
            if (errors[chain] < 5) begin
              $display("scan: chain %0d edge %0d out %b expected %b", chain, edges, scan_out[chain], sent[chain][index]);
            end
            errors[chain]++;
          end
        end
      end

      // Next bits
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain][edges] = lfsr[chain][0];
      end

      @(posedge clk_core);
      edges++;
      if (edges == 2 * longest + 1) begin
        break;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d compared %0d errors %0d", chain, length[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < length[chain]) begin
        $error("scan: chain %0d failed", chain);
      end
    end
    $display("scan: done");
    $finish;
  end

endmodule
