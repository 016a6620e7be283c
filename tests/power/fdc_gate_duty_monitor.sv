// ===========================================================================
// fdc_gate_duty_monitor.sv : clock gate open cycles per gate
// ===========================================================================

module fdc_gate_duty_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic clk_gated
);

  longint cycles;
  longint open;
  longint unknown;
  longint gated;
  string  gate;

  // Named by the gate instance that holds the monitor
  initial begin
    cycles = 0;
    open = 0;
    unknown = 0;
    gated = 0;
    gate = $sformatf("%m");
    for (int i = gate.len() - 1; i > 0; i--) begin
      if (gate[i] == ".") begin
        gate = gate.substr(0, i - 1);
        break;
      end
    end
    $display("DUTY_GATE %s", gate);
  end

  // The gate's latch holds the enable from before the rising edge. Flops
  // update in the nonblocking region, so this block reads that value.
  always @(posedge clk) begin
    cycles++;
    if ($isunknown(enable | test_enable)) begin
      unknown++;
    end else if (enable | test_enable) begin
      open++;
    end
  end

  // Rising edges of the gated clock, which must equal the open count
  always @(posedge clk_gated) begin
    gated++;
  end

  final begin
    $display("DUTY %s cycles %0d open %0d unknown %0d gated %0d", gate, cycles, open, unknown, gated);
  end

endmodule

bind fdc_cg fdc_gate_duty_monitor duty_monitor (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .clk_gated   (clk_gated)
);
