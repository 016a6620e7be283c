// ===========================================================================
// fdc_sram.sv : 512x32 macro wrapper with read and write registers
// ===========================================================================

module fdc_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        wr_en_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        rd_pending;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  // Port registers' clock, on for a write request or a read in flight
  logic port_enable;
  logic clk_port;

  assign port_enable = wr_en | rd_pending;

  fdc_cg u_cg_port (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_port)
  );

  // Write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= wr_en;
    end
  end

  // The address and data load on every gated edge and are used only when
  // wr_en_q is set. This keeps wr_en off their load muxes, so that the
  // request reaches the gate through a short net.
  always_ff @(posedge clk_port) begin
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  // Read data register at the port 1 pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pending <= 1'b0;
    end else begin
      rd_pending <= rd_en;
    end
  end

  // The macro drives port 1 after the falling edge, so this register has
  // half a period from the macro. It loads only after a read, so that an
  // idle macro output never reaches rd_data.
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (rd_pending) begin
      rd_data <= macro_dout1;
    end
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en_q),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (wr_addr_q),
    .din0   (wr_data_q),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout1)
  );

endmodule
