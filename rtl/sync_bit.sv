// Two-flop synchronizer for a single level signal
module sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stages;

  // The stages carry no reset, so a domain reset leaves the crossing
  // tracking its source.
  always_ff @(posedge clk) begin
    stages <= {stages[0], data_in};
  end

  assign data_out = stages[1];

endmodule
