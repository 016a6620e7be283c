// ===========================================================================
// reset_known_tb.sv : control outputs known after reset, four-state
// ===========================================================================

`timescale 1ns/1ps

module reset_known_tb;

  localparam time CORE_PERIOD = 13.0ns;
  localparam time FE_PERIOD = 31.25ns;
  localparam time RESET_LENGTH = 125ns;
  localparam int  CYCLES = 1500;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fe_n = 1'b0;
  logic        fe_valid = 1'b0;
  logic [96:0] fe_data = '0;
  logic        dm_valid;
  logic        dm_ready = 1'b1;
  logic [31:0] dm_data;
  logic        dm_last;
  logic        st_cfg_error;
  logic        st_overrun;
  logic        st_fifo_overflow;
  logic        st_block_drop;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  fdc dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FE_PERIOD / 2) clk_fe = ~clk_fe;

  // The netlist starts from X. Both resets are held for their minimum
  // length, and from then on every control output must be 0 or 1 at
  // each core edge, through the reset release and the tracker-state
  // initialization that follows it.
  logic [5:0] controls;
  assign controls = {dm_valid, dm_last, st_cfg_error, st_overrun, st_fifo_overflow, st_block_drop};

  int unknown;
  int checked;

  initial begin
    unknown = 0;
    checked = 0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    repeat (CYCLES) begin
      @(negedge clk_core);
      checked++;
      if ($isunknown(controls)) begin
        if (unknown < 5) begin
          $display("reset: at %.1f ns dm_valid %b dm_last %b st_cfg_error %b st_overrun %b st_fifo_overflow %b st_block_drop %b",
                   $realtime, dm_valid, dm_last, st_cfg_error, st_overrun, st_fifo_overflow, st_block_drop);
        end
        unknown++;
      end
    end
    $display("reset: %0d core cycles checked, %0d with an unknown control output", checked, unknown);
    if (unknown != 0) begin
      $error("reset: control outputs unknown after reset");
    end
    $finish;
  end

  // Also during the reset, once it has acted
  initial begin
    #(RESET_LENGTH / 2);
    if ($isunknown(controls)) begin
      $error("reset: control outputs unknown during reset: %b", controls);
    end
  end

endmodule
