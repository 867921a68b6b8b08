// Each weighted product of both lanes rounds up where truncation would not: x = 1 at s = 128 gives 1, not 0
module lane_rounding_check (
  input logic        clk,
  input logic [7:0]  raw_cost,
  input logic [15:0] accum_value,
  input logic        use_accum,
  input logic        bypass_group,
  input logic        last_sibling,
  input logic [7:0]  similarity,
  input logic [15:0] upward_value,
  input logic [15:0] memory_value,
  input logic        use_memory,
  input logic [7:0]  operand_similarity,
  input logic        bypass_parent,
  input logic        root
);

  logic [15:0] result_value;
  logic [15:0] group_sum;
  logic [15:0] group_sum_delayed;
  logic [15:0] downward_cost;
  logic [15:0] downward_cost_delayed;

  upward_lane u_upward (
    .clk               (clk),
    .raw_cost          (raw_cost),
    .accum_value       (accum_value),
    .use_accum         (use_accum),
    .use_history_2     (1'b0),
    .use_history_3     (1'b0),
    .bypass_group      (bypass_group),
    .last_sibling      (last_sibling),
    .similarity        (similarity),
    .result_value      (result_value),
    .group_sum         (group_sum),
    .group_sum_delayed (group_sum_delayed)
  );

  downward_lane u_downward (
    .clk                   (clk),
    .upward_value          (upward_value),
    .memory_value          (memory_value),
    .use_memory            (use_memory),
    .use_history_2         (1'b0),
    .use_history_3         (1'b0),
    .operand_similarity    (operand_similarity),
    .bypass_parent         (bypass_parent),
    .root                  (root),
    .similarity            (similarity),
    .downward_cost         (downward_cost),
    .downward_cost_delayed (downward_cost_delayed)
  );

  // Rounded products
  // Truncation gives 0 for these operands, so on the base RTL none of the three is reached.
  always_comb begin
    cover (u_upward.u_product.similarity == 8'd128 && u_upward.u_product.value == 16'd1
           && u_upward.u_product.product == 16'd1);
    cover (u_downward.u_share.similarity == 8'd128 && u_downward.u_share.value == 16'd1
           && u_downward.u_share.product == 16'd1);
    cover (u_downward.u_product.similarity == 8'd128 && u_downward.u_product.value == 16'd1
           && u_downward.u_product.product == 16'd1);
  end

endmodule
