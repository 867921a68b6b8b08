// Downward lane inside a pass: no clip on a node's cost, and every cost it hands on within its bound
module downward_lane_check #(
  parameter int TILE_BOUND = 65280,
  parameter bit FIRST_NODE = 1'b0,
  parameter bit BOUNDS_CHECKED = 1'b1,
  parameter bit ROOT_FIRST = 1'b1
) (
  input logic        clk,
  input logic [15:0] upward_value,
  input logic [16:0] remainder_bound,
  input logic [15:0] memory_value,
  input logic [16:0] memory_bound,
  input logic        use_memory,
  input logic        use_history_2,
  input logic        use_history_3,
  input logic [7:0]  operand_similarity,
  input logic        bypass_parent,
  input logic        root,
  input logic [7:0]  similarity
);

  logic [15:0] downward_cost;
  logic [15:0] downward_cost_delayed;

  downward_lane u_lane (
    .clk                   (clk),
    .upward_value          (upward_value),
    .memory_value          (memory_value),
    .use_memory            (use_memory),
    .use_history_2         (use_history_2),
    .use_history_3         (use_history_3),
    .operand_similarity    (operand_similarity),
    .bypass_parent         (bypass_parent),
    .root                  (root),
    .similarity            (similarity),
    .downward_cost         (downward_cost),
    .downward_cost_delayed (downward_cost_delayed)
  );

  // Pass timing
  // Cycle 0 is the operand stage of slice A of the pass's first node, the root. Node n is in the operand stage in
  // cycles 2n and 2n + 1 and in stage X one cycle later, where the lane also finishes the cost of node n - 1.
  logic [2:0] cycle = 3'd0;

  always_ff @(posedge clk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  // Bounds
  // Each node comes with a bound on the remainder handed down to it (T - T(v) on the tile's total T and the subtree
  // sum T(v)), and each downward cost with the bound U(q) + T - T(q) of its node q. Bound registers follow the lane's
  // registers, with every weighted product replaced by its operand.
  logic [16:0] remainder_bound_x;
  logic [16:0] remainder_bound_y;
  logic [16:0] product_bound_y;
  logic [16:0] parent_operand_bound;
  logic [16:0] parent_bound_x;
  logic [16:0] cost_bound;
  logic [16:0] cost_bound_delayed;
  logic [16:0] cost_bound_2;
  logic [17:0] previous_cost_bound;
  logic [17:0] parent_cost_bound;

  assign previous_cost_bound = 18'(u_lane.upward_3) + 18'(product_bound_y);
  assign parent_cost_bound = bypass_parent ? previous_cost_bound : 18'(parent_operand_bound);

  always_ff @(posedge clk) begin
    remainder_bound_x <= remainder_bound;
    remainder_bound_y <= remainder_bound_x;
    product_bound_y <= remainder_bound_y;
    if (use_memory) begin
      parent_operand_bound <= memory_bound;
    end else if (use_history_2) begin
      parent_operand_bound <= cost_bound;
    end else if (use_history_3) begin
      parent_operand_bound <= cost_bound_2;
    end else begin
      parent_operand_bound <= parent_bound_x;
    end
    parent_bound_x <= 17'(parent_cost_bound);
    cost_bound <= 17'(previous_cost_bound);
    cost_bound_delayed <= cost_bound;
    cost_bound_2 <= cost_bound_delayed;
  end

  // Pass and tree
  // The first node is the root and no other node is. The second node is the root's first child, so its parent cost
  // comes straight from stage X. The decode takes a parent's cost from the history only when the parent is in this
  // pass, and the downward cost memory returns a cost that this lane wrote, within its bound. The upward pass gives
  // U(v) <= T(v), with T at most the tile bound. For a child v of p, U(p) holds wp(s(w_v), U(v)) as one term and the
  // others sum to at most T(p) - T(v), so the parent's bound less the child's share is at most T - T(v).
  always_comb begin
    if (use_memory) begin
      assume (17'(memory_value) <= memory_bound);
    end
    assume (18'(upward_value) + 18'(remainder_bound) <= 18'(TILE_BOUND));
    if (cycle < 3'd4) begin
      assume (!use_history_2);
    end
    if (cycle < 3'd6) begin
      assume (!use_history_3);
    end
    if (cycle < 3'd3) begin
      assume (!bypass_parent);
    end
    if (cycle == 3'd3 || cycle == 3'd4) begin
      assume (bypass_parent);
    end
    if (cycle == 3'd1 || cycle == 3'd2) begin
      assume (root == ROOT_FIRST);
    end
    if (cycle >= 3'd3) begin
      assume (!root);
      assume (parent_cost_bound <= 18'(u_lane.share_x) + 18'(remainder_bound_x));
    end
  end

  // No clip
  // Stage X of node n finishes the cost of node n - 1, so the adder carries a cost of the pass from the second node
  // on, and in the slot after the last node. FIRST_NODE checks it at the first node too, where it adds what the
  // lane held before the pass, and is expected to fail.
  always_comb begin
    if (cycle >= (FIRST_NODE ? 3'd1 : 3'd3)) begin
      assert (!u_lane.u_cost_adder.clip);
    end
  end

  // Outputs within their bounds
  always_comb begin
    if (BOUNDS_CHECKED) begin
      if (cycle >= 3'd4) begin
        assert (17'(downward_cost) <= cost_bound);
        assert (cost_bound <= 17'(TILE_BOUND));
      end
      if (cycle >= 3'd5) begin
        assert (17'(downward_cost_delayed) <= cost_bound_delayed);
      end
    end
  end

  // Registers within their bounds
  always_comb begin
    if (BOUNDS_CHECKED) begin
      if (cycle >= 3'd1) begin
        assert (18'(u_lane.upward_1) + 18'(remainder_bound_x) <= 18'(TILE_BOUND));
      end
      if (cycle >= 3'd2) begin
        assert (18'(u_lane.upward_2) + 18'(remainder_bound_y) <= 18'(TILE_BOUND));
        assert (17'(u_lane.remainder_y) <= remainder_bound_y);
      end
      if (cycle >= 3'd3) begin
        assert (18'(u_lane.upward_3) + 18'(product_bound_y) <= 18'(TILE_BOUND));
        assert (17'(u_lane.product_y) <= product_bound_y);
      end
      if (cycle >= 3'd4) begin
        assert (17'(u_lane.parent_x) <= parent_bound_x);
      end
      if (cycle >= 3'd5) begin
        assert (17'(u_lane.parent_operand) <= parent_operand_bound);
      end
      if (cycle >= 3'd6) begin
        assert (17'(u_lane.downward_cost_2) <= cost_bound_2);
      end
    end
  end

  // Bounds reached
  always_comb begin
    cover (cycle >= 3'd3 && u_lane.previous_cost == 16'(TILE_BOUND));
    cover (cycle >= 3'd5 && u_lane.remainder == 16'(TILE_BOUND) - 16'd255);
    cover (cycle == 3'd7 && !use_memory && use_history_3);
  end

endmodule
