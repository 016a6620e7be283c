// ===========================================================================
// fdc_sram_select_monitor.sv : macro port selects counted per clock cycle
// ===========================================================================

module fdc_sram_select_monitor (
  input logic        clk,
  input logic        wr_en_q,
  input logic [8:0]  wr_addr_q,
  input logic [31:0] wr_data_q,
  input logic        rd_en,
  input logic [8:0]  rd_addr
);

  longint      cycles;
  longint      writes;
  longint      unchanged_writes;
  longint      reads;
  longint      unwritten_reads;
  longint      both;
  longint      unknown;
  logic        written [512];
  logic [31:0] words [512];

  initial begin
    cycles = 0;
    writes = 0;
    unchanged_writes = 0;
    reads = 0;
    unwritten_reads = 0;
    both = 0;
    unknown = 0;
    for (int i = 0; i < 512; i++) begin
      written[i] = 1'b0;
    end
  end

  // Port 0 is selected by wr_en_q (csb0 low, web0 tied low) and port 1 by
  // rd_en (csb1 low), both as the macro samples them at the rising edge.
  always @(posedge clk) begin
    cycles++;
    if ($isunknown({wr_en_q, rd_en})) begin
      unknown++;
    end else begin
      if (wr_en_q && rd_en) begin
        both++;
      end
      if (rd_en) begin
        reads++;
        if (!written[rd_addr]) begin
          unwritten_reads++;
        end
      end
      if (wr_en_q) begin
        writes++;
        if (written[wr_addr_q] && words[wr_addr_q] === wr_data_q) begin
          unchanged_writes++;
        end
        written[wr_addr_q] = 1'b1;
        words[wr_addr_q] = wr_data_q;
      end
    end
  end

  final begin
    $display("SELECT %m cycles %0d unknown %0d write %0d unchanged %0d read %0d unwritten %0d both %0d",
             cycles, unknown, writes, unchanged_writes, reads, unwritten_reads, both);
  end

endmodule

bind fdc_sram fdc_sram_select_monitor select_monitor (
  .clk       (clk),
  .wr_en_q   (wr_en_q),
  .wr_addr_q (wr_addr_q),
  .wr_data_q (wr_data_q),
  .rd_en     (rd_en),
  .rd_addr   (rd_addr)
);
