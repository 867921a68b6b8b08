// Reset synchronizer: asserts with the pin, releases after two clock edges
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset,
  output logic reset_unbypassed
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan bypass
  // The crossings take the output without it, so that in scan mode no reset pin reaches the other
  // clock's domain.
  assign reset = scan_mode ? !reset_n : !stages[1];
  assign reset_unbypassed = !stages[1];

endmodule
