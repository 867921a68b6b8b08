// One lane of the downward pass. Slices A and B of a node alternate through a two-stage loop: stage X finishes the
// previous node's cost, takes the parent's cost handed down and removes the node's own share of it, and stage Y
// weights the remainder. A parent still in flight reaches its first child straight from stage X or from the
// two-deep history of finished costs.
module downward_lane (
  input  logic        clk,

  // Operand stage
  input  logic [15:0] upward_value,
  input  logic [15:0] memory_value,
  input  logic        use_memory,
  input  logic        use_history_2,
  input  logic        use_history_3,
  input  logic [7:0]  operand_similarity,

  // Stage X
  input  logic        bypass_parent,
  input  logic        root,

  // Stage Y
  input  logic [7:0]  similarity,

  output logic [15:0] downward_cost,
  output logic [15:0] downward_cost_delayed
);

  logic [15:0] share_x;
  logic [15:0] parent_operand;
  logic [15:0] upward_1;
  logic [15:0] upward_2;
  logic [15:0] upward_3;
  logic [15:0] parent_x;
  logic [15:0] remainder_y;
  logic [15:0] product_y;
  logic [15:0] downward_cost_2;

  // Operand stage: the node's own share of its parent's cost
  logic [15:0] share;

  weighted_product u_share (
    .similarity (operand_similarity),
    .value      (upward_value),
    .round      (1'b0),
    .product    (share)
  );

  // The parent's cost comes from memory, from the history, or for a later sibling from the previous node.
  always_ff @(posedge clk) begin
    share_x <= share;
    upward_1 <= upward_value;
    upward_2 <= upward_1;
    upward_3 <= upward_2;
    if (use_memory) begin
      parent_operand <= memory_value;
    end else if (use_history_2) begin
      parent_operand <= downward_cost;
    end else if (use_history_3) begin
      parent_operand <= downward_cost_2;
    end else begin
      parent_operand <= parent_x;
    end
  end

  // Stage X: previous node's cost, then the parent's remainder
  logic [15:0] previous_cost;
  logic [15:0] parent_cost;
  logic [16:0] difference;
  logic [15:0] remainder;

  saturating_adder u_cost_adder (
    .a   (upward_3),
    .b   (product_y),
    .sum (previous_cost)
  );

  assign parent_cost = bypass_parent ? previous_cost : parent_operand;
  assign difference = {1'b0, parent_cost} - {1'b0, share_x};
  assign remainder = (difference[16] || root) ? 16'd0 : difference[15:0];

  always_ff @(posedge clk) begin
    parent_x <= parent_cost;
    remainder_y <= remainder;
    downward_cost <= previous_cost;
    downward_cost_delayed <= downward_cost;
    downward_cost_2 <= downward_cost_delayed;
  end

  // Stage Y: weighted remainder
  logic [15:0] product;

  weighted_product u_product (
    .similarity (similarity),
    .value      (remainder_y),
    .round      (1'b0),
    .product    (product)
  );

  always_ff @(posedge clk) begin
    product_y <= product;
  end

endmodule
