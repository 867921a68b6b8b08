// Access and clock gate duty of one macro clock pin, with the check that every access opens its gate
module macro_access_monitor #(
  parameter string NAME = "",
  parameter string ENABLE = "ce_in"
) (
  input logic clk,
  input logic rst_n,
  input logic scan_mode,
  input logic enable,
  input logic gate_enable
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;
  longint unsigned gate_open = 0;
  longint unsigned reset_cycles = 0;
  longint unsigned reset_gate_open = 0;
  longint unsigned misses = 0;
  bit released = 1'b0;

  // Counts
  // The window opens at the first clk edge that sees rst_n high and stays open to the end of the run, so a later
  // reset of the core stays inside it. Values are taken as sampled at the edge, as the macro and the gate's latch
  // see them.
  always @(posedge clk) begin
    if ($sampled(rst_n) === 1'b1)
      released = 1'b1;
    if (released) begin
      cycles++;
      if ($sampled(enable) === 1'b1)
        enabled++;
      if ($sampled(gate_enable) === 1'b1)
        gate_open++;
    end else begin
      reset_cycles++;
      if ($sampled(gate_enable) === 1'b1)
        reset_gate_open++;
    end
    if ($sampled(scan_mode) !== 1'b1 && $sampled(enable) === 1'b1 && $sampled(gate_enable) !== 1'b1)
      misses++;
  end

  // Access implies an open gate
  enable_opens_gate: assert property (@(posedge clk) disable iff (scan_mode) enable |-> gate_enable)
    else $error("%s: %s is high while the clock gate's enable is %b", NAME, ENABLE, gate_enable);

  final
    $display("MACRO_DUTY %s %s enabled %0d gate_open %0d cycles %0d reset_cycles %0d reset_gate_open %0d misses %0d",
             NAME, ENABLE, enabled, gate_open, cycles, reset_cycles, reset_gate_open, misses);

endmodule
