// Upward lane inside a pass: no clip on a node's sum, and every sum it hands on within its bound
module upward_lane_check #(
  parameter int TILE_BOUND = 65280,
  parameter bit FIRST_NODE = 1'b0,
  parameter bit BOUNDS_CHECKED = 1'b1
) (
  input logic        clk,
  input logic [7:0]  raw_cost,
  input logic [15:0] accum_value,
  input logic [16:0] accum_bound,
  input logic        use_accum,
  input logic        use_history_2,
  input logic        use_history_3,
  input logic        bypass_group,
  input logic        last_sibling,
  input logic [7:0]  similarity
);

  logic [15:0] result_value;
  logic [15:0] group_sum;
  logic [15:0] group_sum_delayed;

  upward_lane u_lane (
    .clk               (clk),
    .raw_cost          (raw_cost),
    .accum_value       (accum_value),
    .use_accum         (use_accum),
    .use_history_2     (use_history_2),
    .use_history_3     (use_history_3),
    .bypass_group      (bypass_group),
    .last_sibling      (last_sibling),
    .similarity        (similarity),
    .result_value      (result_value),
    .group_sum         (group_sum),
    .group_sum_delayed (group_sum_delayed)
  );

  // Pass timing
  // Cycle 0 is the operand stage of slice A of the pass's first node. A node enters every two cycles, so the
  // operand stage holds node n in cycles 2n and 2n + 1 and stage X holds it one cycle later. The count stops at 7,
  // where every history register holds a node of the pass.
  logic [2:0] cycle = 3'd0;

  always_ff @(posedge clk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  // Bounds
  // Each data register of the lane has a bound register loaded in the same cycle from the same selection, with
  // every weighted product replaced by its operand and no saturation. Driven by the pass, the bounds are the sums
  // of raw costs over subtrees and over sibling groups.
  logic [16:0] cost_bound;
  logic [16:0] children_bound;
  logic [16:0] cost_bound_x;
  logic [16:0] partial_bound_x;
  logic [16:0] group_bound;
  logic [16:0] group_bound_delayed;
  logic [16:0] group_bound_2;
  logic [16:0] product_bound_y;
  logic [16:0] partial_bound_y;
  logic [17:0] group_total_bound;
  logic [17:0] children_sum_bound;
  logic [17:0] node_cost_bound;

  assign group_total_bound = 18'(partial_bound_y) + 18'(product_bound_y);
  assign children_sum_bound = bypass_group ? group_total_bound : 18'(children_bound);
  assign node_cost_bound = 18'(cost_bound) + children_sum_bound;

  always_ff @(posedge clk) begin
    cost_bound <= 17'(raw_cost);
    if (use_accum) begin
      children_bound <= accum_bound;
    end else if (use_history_2) begin
      children_bound <= group_bound;
    end else if (use_history_3) begin
      children_bound <= group_bound_2;
    end else begin
      children_bound <= '0;
    end
    cost_bound_x <= 17'(node_cost_bound);
    partial_bound_x <= last_sibling ? '0 : 17'(group_total_bound);
    group_bound <= 17'(group_total_bound);
    group_bound_delayed <= group_bound;
    group_bound_2 <= group_bound_delayed;
    product_bound_y <= cost_bound_x;
    partial_bound_y <= partial_bound_x;
  end

  // Pass and tree
  // The decode takes a children's sum from the lane's history only when the group ended inside this pass, and the
  // pass's first node is a leaf and the last child of its parent. The accumulator returns a group sum that this lane
  // wrote, within its bound. Every subtree sum and every partial sum of a sibling group is at most the tile's total.
  always_comb begin
    if (use_accum) begin
      assume (17'(accum_value) <= accum_bound);
    end
    if (cycle < 3'd4) begin
      assume (!use_history_2);
    end
    if (cycle < 3'd6) begin
      assume (!use_history_3);
    end
    if (cycle < 3'd3) begin
      assume (!bypass_group);
    end
    if (cycle == 3'd1 || cycle == 3'd2) begin
      assume (last_sibling);
    end
    if (cycle >= 3'd1) begin
      assume (node_cost_bound <= 18'(TILE_BOUND));
    end
    if (cycle >= 3'd3) begin
      assume (group_total_bound <= 18'(TILE_BOUND));
    end
  end

  // No clip
  // The cost adder forms the node's cost from the operand stage on. The group adder adds the previous node's
  // product to its group, so it carries a sum of the pass only from the second node on. FIRST_NODE checks it at the
  // first node too, where it adds what the lane held before the pass, and is expected to fail.
  always_comb begin
    if (cycle >= 3'd1) begin
      assert (!u_lane.u_cost_adder.clip);
    end
    if (cycle >= (FIRST_NODE ? 3'd1 : 3'd3)) begin
      assert (!u_lane.u_group_adder.clip);
    end
  end

  // Outputs within their bounds
  always_comb begin
    if (BOUNDS_CHECKED) begin
      if (cycle >= 3'd2) begin
        assert (17'(result_value) <= cost_bound_x);
      end
      if (cycle >= 3'd4) begin
        assert (17'(group_sum) <= group_bound);
      end
      if (cycle >= 3'd5) begin
        assert (17'(group_sum_delayed) <= group_bound_delayed);
      end
    end
  end

  // Registers within their bounds
  always_comb begin
    if (BOUNDS_CHECKED) begin
      if (cycle >= 3'd1) begin
        assert (17'(u_lane.cost_operand) == cost_bound);
        assert (17'(u_lane.children_operand) <= children_bound);
      end
      if (cycle >= 3'd2) begin
        assert (17'(u_lane.cost_x) <= cost_bound_x);
        assert (17'(u_lane.partial_x) <= partial_bound_x);
        assert (cost_bound_x <= 17'(TILE_BOUND));
        assert (partial_bound_x <= 17'(TILE_BOUND));
      end
      if (cycle >= 3'd3) begin
        assert (17'(u_lane.product_y) <= product_bound_y);
        assert (17'(u_lane.partial_y) <= partial_bound_y);
      end
      if (cycle >= 3'd4) begin
        assert (group_bound <= 17'(TILE_BOUND));
      end
      if (cycle >= 3'd5) begin
        assert (group_bound_delayed <= 17'(TILE_BOUND));
      end
      if (cycle >= 3'd6) begin
        assert (17'(u_lane.group_sum_2) <= group_bound_2);
        assert (group_bound_2 <= 17'(TILE_BOUND));
      end
    end
  end

  // Bounds reached
  // A product is below its nonzero operand, so a group sum reaches at most the bound less 255.
  always_comb begin
    cover (cycle >= 3'd1 && u_lane.node_cost == 16'(TILE_BOUND));
    cover (cycle >= 3'd3 && u_lane.group_total == 16'(TILE_BOUND) - 16'd255);
    cover (cycle == 3'd7 && bypass_group && use_history_3);
  end

endmodule
