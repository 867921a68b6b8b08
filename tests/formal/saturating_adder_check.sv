// Saturating adder: clip is exactly the carry out, and the sum is clamped at 65,535
module saturating_adder_check #(
  parameter int LIMIT = 65535
) (
  input logic [15:0] a,
  input logic [15:0] b
);

  logic [15:0] sum;

  saturating_adder u_adder (
    .a   (a),
    .b   (b),
    .sum (sum)
  );

  logic [16:0] exact;

  assign exact = 17'(a) + 17'(b);

  always_comb begin
    assert (u_adder.clip == (exact > 17'(LIMIT)));
    assert (sum == (u_adder.clip ? 16'hffff : exact[15:0]));
  end

endmodule
