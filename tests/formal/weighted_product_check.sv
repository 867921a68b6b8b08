// Weighted product never above its cost operand, for every similarity, cost and rounding bit
module weighted_product_check #(
  parameter int MARGIN = 0,
  parameter bit EXACT = 1'b0
) (
  input logic [7:0]  similarity,
  input logic [15:0] value,
  input logic        round
);

  logic [15:0] product;

  weighted_product u_product (
    .similarity (similarity),
    .value      (value),
    .round      (round),
    .product    (product)
  );

  // MARGIN = 1 asks for a strict bound, which the rounding row breaks (x = 1, s >= 128 and round = 1 give 1).
  always_comb begin
    assert (17'(product) + 17'(MARGIN) <= 17'(value) || value == 16'd0);
  end

  // Exact formula
  logic [24:0] expected;

  assign expected = (25'(similarity) * 25'(value) + 25'd128 * 25'(round)) >> 8;

  always_comb begin
    if (EXACT) begin
      assert (25'(product) == expected);
    end
  end

endmodule
