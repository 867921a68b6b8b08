// One lane of the upward pass. Slices A and B of a node alternate through a two-stage loop: stage X adds the last
// product to the sibling group sum and the children sum to the raw cost, and stage Y weights the new cost. A group
// sum still in flight reaches its parent straight from stage X or from the two-deep history of finished sums.
module upward_lane (
  input  logic        clk,

  // Operand stage
  input  logic [7:0]  raw_cost,
  input  logic [15:0] accum_value,
  input  logic        use_accum,
  input  logic        use_history_2,
  input  logic        use_history_3,

  // Stage X
  input  logic        bypass_group,
  input  logic        last_sibling,

  // Stage Y
  input  logic [7:0]  similarity,

  output logic [15:0] result_value,
  output logic [15:0] group_sum,
  output logic [15:0] group_sum_delayed
);

  logic [7:0]  cost_operand;
  logic [15:0] children_operand;
  logic [15:0] cost_x;
  logic [15:0] partial_x;
  logic [15:0] partial_y;
  logic [15:0] product_y;
  logic [15:0] group_sum_2;

  // Operand stage
  always_ff @(posedge clk) begin
    cost_operand <= raw_cost;
    if (use_accum) begin
      children_operand <= accum_value;
    end else if (use_history_2) begin
      children_operand <= group_sum;
    end else if (use_history_3) begin
      children_operand <= group_sum_2;
    end else begin
      children_operand <= '0;
    end
  end

  // Stage X: group sum, then node cost
  logic [15:0] group_total;
  logic [15:0] children_sum;
  logic [15:0] node_cost;

  saturating_adder u_group_adder (
    .a   (partial_y),
    .b   (product_y),
    .sum (group_total)
  );

  assign children_sum = bypass_group ? group_total : children_operand;

  saturating_adder u_cost_adder (
    .a   ({8'd0, cost_operand}),
    .b   (children_sum),
    .sum (node_cost)
  );

  always_ff @(posedge clk) begin
    cost_x <= node_cost;
    result_value <= node_cost;
    partial_x <= last_sibling ? 16'd0 : group_total;
    group_sum <= group_total;
    group_sum_delayed <= group_sum;
    group_sum_2 <= group_sum_delayed;
  end

  // Stage Y: weighted product
  logic [15:0] product;

  weighted_product u_product (
    .similarity (similarity),
    .value      (cost_x),
    .round      (1'b0),
    .product    (product)
  );

  always_ff @(posedge clk) begin
    product_y <= product;
    partial_y <= partial_x;
  end

endmodule
