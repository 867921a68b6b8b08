// Unsigned 16-bit add that saturates at 65,535; the carry out is kept as the net clip
module saturating_adder (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum
);

  logic [15:0] raw_sum;
  (* keep *) logic clip;

  assign {clip, raw_sum} = {1'b0, a} + {1'b0, b};
  assign sum = raw_sum | {16{clip}};

endmodule
