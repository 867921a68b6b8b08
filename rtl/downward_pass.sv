// Downward pass over one slice pair: the nodes in breadth-first order, one node every two cycles, the two slices of
// a node on consecutive cycles through the lanes. A pass starts on a pulse from the upward pass, reads the tree
// order, the upward result and the parent's downward cost, writes the downward cost of every node that has children,
// and hands each node's costs to the winner selection, slice A and then slice B.
module downward_pass #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  // Start
  input  logic                  start,
  input  logic                  start_pair_buffer,
  input  logic                  start_tile_buffer,
  input  logic [2:0]            start_pair_index,
  input  logic                  start_first_pair,
  input  logic                  start_last_pair,
  input  logic [255:0]          upward_table,

  // Tree order buffers
  output logic [1:0]            order_ce,
  output logic [7:0]            order_addr,
  input  logic [1:0][31:0]      order_rdata,
  output logic [1:0]            tree_release,

  // Upward result buffers
  output logic [1:0]            result_ce,
  output logic [7:0]            result_addr,
  input  logic [1:0][255:0]     result_rdata,

  // Downward cost memory
  output logic                  cost_ce,
  output logic                  cost_we,
  output logic [7:0]            cost_addr,
  output logic [255:0]          cost_wdata,
  input  logic [255:0]          cost_rdata,

  // Costs to the winner selection
  output logic                  values_valid,
  output logic [LANES-1:0][15:0] values,
  output logic                  node_valid,
  output logic [7:0]            node,
  output logic                  node_tile_buffer,
  output logic [2:0]            node_pair_index,
  output logic                  node_first_pair,
  output logic                  node_last,

  output logic                  active
);

  localparam int STAGES = 11;
  localparam logic [8:0] LAST_CYCLE = 9'd511;
  localparam logic [7:0] LAST_ITEM = 8'd255;

  // Pass state
  logic       issuing;
  logic [8:0] issue_cycle;
  logic       pass_pair_buffer;
  logic       pass_tile_buffer;
  logic [2:0] pass_pair_index;
  logic       pass_first_pair;
  logic       pass_last_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      issue_cycle <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_cycle <= '0;
    end else if (issuing) begin
      issuing <= issue_cycle != LAST_CYCLE;
      issue_cycle <= issue_cycle + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_pair_buffer <= start_pair_buffer;
      pass_tile_buffer <= start_tile_buffer;
      pass_pair_index <= start_pair_index;
      pass_first_pair <= start_first_pair;
      pass_last_pair <= start_last_pair;
    end
  end

  // Node pipeline
  // Stage k holds the node whose tree order read was k cycles ago, as in the upward pass. Stage 3 reads the upward
  // result and the parent's cost, 5 is the operand stage of slice A, 6 and 7 stage X, 7 and 8 stage Y, 9 and 10
  // hand slices A and B to the winner selection, and 10 writes the node's cost.
  // Each field is carried only as far as its last use.
  logic [STAGES-1:0] stage_valid;
  logic [7:0]        stage_item [10];
  logic              stage_pair_buffer [5];
  logic              stage_tile_buffer [10];
  logic [2:0]        stage_pair_index [10];
  logic              stage_first_pair [10];
  logic              stage_last_pair [10];

  logic       issue_next;
  logic [7:0] issue_item_next;

  assign issue_next = start || (issuing && issue_cycle[0] && issue_cycle != LAST_CYCLE);
  assign issue_item_next = start ? 8'd0 : issue_cycle[8:1] + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue_next};
    end
  end

  always_ff @(posedge clk) begin
    stage_item[0] <= issue_item_next;
    stage_pair_buffer[0] <= start ? start_pair_buffer : pass_pair_buffer;
    stage_tile_buffer[0] <= start ? start_tile_buffer : pass_tile_buffer;
    stage_pair_index[0] <= start ? start_pair_index : pass_pair_index;
    stage_first_pair[0] <= start ? start_first_pair : pass_first_pair;
    stage_last_pair[0] <= start ? start_last_pair : pass_last_pair;
    for (int k = 1; k < 10; k++) begin
      stage_item[k] <= stage_item[k-1];
    end
    for (int k = 1; k < 5; k++) begin
      stage_pair_buffer[k] <= stage_pair_buffer[k-1];
    end
    for (int k = 1; k < 10; k++) begin
      stage_tile_buffer[k] <= stage_tile_buffer[k-1];
    end
    for (int k = 1; k < 10; k++) begin
      stage_pair_index[k] <= stage_pair_index[k-1];
    end
    for (int k = 1; k < 10; k++) begin
      stage_first_pair[k] <= stage_first_pair[k-1];
    end
    for (int k = 1; k < 10; k++) begin
      stage_last_pair[k] <= stage_last_pair[k-1];
    end
  end

  // Clock gate
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset || start || issuing || (|stage_valid)),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Stage 0: tree order read
  always_ff @(posedge clk) begin
    if (reset) begin
      order_ce <= '0;
    end else begin
      order_ce[0] <= issue_next && !(start ? start_tile_buffer : pass_tile_buffer);
      order_ce[1] <= issue_next && (start ? start_tile_buffer : pass_tile_buffer);
    end
    order_addr <= issue_item_next;
  end

  // Stage 1: tree order entry, table copy and the release of the tree after the tile's last read
  logic [7:0] entry_node;
  logic [7:0] entry_parent;
  logic [4:0] entry_weight;
  logic       entry_first;
  logic       entry_has_child;
  logic       entry_root;
  logic [31:0] order_word;
  logic [255:0] downward_table;

  assign order_word = order_rdata[stage_tile_buffer[1]];

  always_ff @(posedge gated_clk) begin
    if (stage_valid[1]) begin
      entry_node <= order_word[7:0];
      entry_parent <= order_word[15:8];
      entry_weight <= order_word[20:16];
      entry_first <= order_word[24];
      entry_has_child <= order_word[26];
      entry_root <= order_word[27];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int w = 0; w < 32; w++) begin
        downward_table[8*w +: 8] <= 8'(255 - 8 * w);
      end
    end else if (stage_valid[1] && stage_item[1] == 8'd0 && stage_first_pair[1]) begin
      downward_table <= upward_table;
    end
  end

  assign tree_release[0] = stage_valid[1] && stage_item[1] == LAST_ITEM && stage_last_pair[1] && !stage_tile_buffer[1];
  assign tree_release[1] = stage_valid[1] && stage_item[1] == LAST_ITEM && stage_last_pair[1] && stage_tile_buffer[1];

  // Stage 2: bypass decode
  // A first child needs its parent's cost. If the parent was one, two or three nodes back, that cost is not yet
  // readable from memory and comes from the lanes instead. Later siblings reuse the cost that the first one took.
  logic [7:0] history_node [1:3];
  logic       match_1;
  logic       match_2;
  logic       match_3;
  logic       read_parent;
  logic [7:0] similarity_2;

  assign match_1 = entry_first && !entry_root && stage_item[2] >= 8'd1 && history_node[1] == entry_parent;
  assign match_2 = entry_first && !entry_root && stage_item[2] >= 8'd2 && history_node[2] == entry_parent;
  assign match_3 = entry_first && !entry_root && stage_item[2] >= 8'd3 && history_node[3] == entry_parent;
  assign read_parent = entry_first && !entry_root && !match_1 && !match_2 && !match_3;

  similarity_lookup u_lookup (
    .table_entries (downward_table),
    .weight        (entry_weight),
    .similarity    (similarity_2)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      history_node[1] <= entry_node;
      history_node[2] <= history_node[1];
      history_node[3] <= history_node[2];
    end
  end

  // Per-node decode, carried to the stage that uses it
  logic       node_memory [3:4];
  logic       node_history_2 [3:4];
  logic       node_history_3 [3:4];
  logic       node_bypass [3:5];
  logic       node_root [3:5];
  logic       node_has_child [3:9];
  logic [7:0] node_pixel [3:9];
  logic [7:0] node_similarity [3:6];

  always_ff @(posedge gated_clk) begin
    node_memory[3] <= read_parent;
    node_history_2[3] <= match_2;
    node_history_3[3] <= match_3;
    node_bypass[3] <= match_1;
    node_root[3] <= entry_root;
    node_has_child[3] <= entry_has_child;
    node_pixel[3] <= entry_node;
    node_similarity[3] <= similarity_2;
    node_memory[4] <= node_memory[3];
    node_history_2[4] <= node_history_2[3];
    node_history_3[4] <= node_history_3[3];
    for (int k = 4; k <= 5; k++) begin
      node_bypass[k] <= node_bypass[k-1];
      node_root[k] <= node_root[k-1];
    end
    for (int k = 4; k <= 9; k++) begin
      node_has_child[k] <= node_has_child[k-1];
      node_pixel[k] <= node_pixel[k-1];
    end
    for (int k = 4; k <= 6; k++) begin
      node_similarity[k] <= node_similarity[k-1];
    end
  end

  // Stage 3 reads and stage 10 write
  // The port registers take a read from stage 2 and a write from stage 9, which never hold a node in the same
  // cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      result_ce <= '0;
      cost_ce <= 1'b0;
      cost_we <= 1'b0;
    end else begin
      result_ce[0] <= stage_valid[2] && !stage_pair_buffer[2];
      result_ce[1] <= stage_valid[2] && stage_pair_buffer[2];
      cost_ce <= (stage_valid[2] && read_parent) || (stage_valid[9] && node_has_child[9]);
      cost_we <= stage_valid[9] && node_has_child[9];
    end
    result_addr <= stage_item[2];
    cost_addr <= stage_valid[9] ? node_pixel[9] : entry_parent;
  end

  // Stage 4: memory data registers
  logic [255:0] result_word;
  logic [255:0] cost_word;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[4]) begin
      result_word <= result_rdata[stage_pair_buffer[4]];
    end
    if (stage_valid[4] && node_memory[4]) begin
      cost_word <= cost_rdata;
    end
  end

  // Lane controls
  // Each control is loaded when its node reaches the stage before and holds for both slices. Every lane has its own
  // copy, so that no register drives the operand multiplexers or the partial products of all lanes.
  logic [LANES-1:0]      operand_slice;
  logic [LANES-1:0]      operand_memory;
  logic [LANES-1:0]      operand_history_2;
  logic [LANES-1:0]      operand_history_3;
  logic [LANES-1:0][7:0] operand_similarity;
  logic [LANES-1:0]      loop_bypass;
  logic [LANES-1:0]      loop_root;
  logic [LANES-1:0][7:0] loop_similarity;

  always_ff @(posedge gated_clk) begin
    operand_slice <= {LANES{!stage_valid[4]}};
    if (stage_valid[4]) begin
      operand_memory <= {LANES{node_memory[4]}};
      operand_history_2 <= {LANES{node_history_2[4]}};
      operand_history_3 <= {LANES{node_history_3[4]}};
      operand_similarity <= {LANES{node_similarity[4]}};
    end
    if (stage_valid[5]) begin
      loop_bypass <= {LANES{node_bypass[5]}};
      loop_root <= {LANES{node_root[5]}};
    end
    if (stage_valid[6]) begin
      loop_similarity <= {LANES{node_similarity[6]}};
    end
  end

  // Lanes
  logic [LANES-1:0][15:0] lane_cost;
  logic [LANES-1:0][15:0] lane_cost_delayed;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    downward_lane u_lane (
      .clk                   (gated_clk),
      .upward_value          (result_word[128*operand_slice[lane] + 16*lane +: 16]),
      .memory_value          (cost_word[128*operand_slice[lane] + 16*lane +: 16]),
      .use_memory            (operand_memory[lane]),
      .use_history_2         (operand_history_2[lane]),
      .use_history_3         (operand_history_3[lane]),
      .operand_similarity    (operand_similarity[lane]),
      .bypass_parent         (loop_bypass[lane]),
      .root                  (loop_root[lane]),
      .similarity            (loop_similarity[lane]),
      .downward_cost         (lane_cost[lane]),
      .downward_cost_delayed (lane_cost_delayed[lane])
    );
  end

  // Stage 10: cost write data, slice B just out of stage X and slice A one cycle older
  assign cost_wdata = {128'(lane_cost), 128'(lane_cost_delayed)};

  // Stages 9 and 10: costs to the winner selection
  assign values_valid = stage_valid[9] || stage_valid[10];
  assign values = lane_cost;
  assign node_valid = stage_valid[9];
  assign node = node_pixel[9];
  assign node_tile_buffer = stage_tile_buffer[9];
  assign node_pair_index = stage_pair_index[9];
  assign node_first_pair = stage_first_pair[9];
  assign node_last = stage_last_pair[9] && stage_item[9] == LAST_ITEM;

  assign active = issuing || (|stage_valid);

endmodule
