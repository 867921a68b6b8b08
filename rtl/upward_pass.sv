// Upward pass over one slice pair: the nodes in reverse breadth-first order, one node every two cycles, the two
// slices of a node on consecutive cycles through the lanes. A pass starts on a pulse from the sequencer, reads the
// tree order, the raw costs and the upward accumulator, writes the upward result of every node and the sum of every
// sibling group, and starts the downward pass of the same pair 517 cycles after its own first tree order read.
module upward_pass #(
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
  input  logic [255:0]          pending_table,

  // Tree order buffers
  output logic [1:0]            order_ce,
  output logic [7:0]            order_addr,
  input  logic [1:0][31:0]      order_rdata,

  // Raw cost buffers
  output logic [1:0]            raw_ce,
  output logic [7:0]            raw_addr,
  input  logic [1:0][127:0]     raw_rdata,

  // Upward accumulator
  output logic                  accum_ce,
  output logic                  accum_we,
  output logic [7:0]            accum_addr,
  output logic [255:0]          accum_wdata,
  input  logic [255:0]          accum_rdata,

  // Upward result buffers
  output logic [1:0]            result_ce,
  output logic [7:0]            result_addr,
  output logic [255:0]          result_wdata,

  // Downward pass start
  output logic                  down_start,
  output logic                  down_pair_buffer,
  output logic                  down_tile_buffer,
  output logic [2:0]            down_pair_index,
  output logic                  down_first_pair,
  output logic                  down_last_pair,
  output logic [255:0]          table_copy,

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
  // Stage k holds the node whose tree order read was k cycles ago. Nodes are two cycles apart, so every other
  // stage is empty. Stage 0 is the tree order read, 3 the raw cost and accumulator reads, 5 the operand stage of
  // slice A, 6 and 7 stage X, 7 and 8 stage Y, 8 the result write and 10 the accumulator write.
  // Each field is carried only as far as its last use.
  logic [STAGES-1:0] stage_valid;
  logic [7:0]        stage_item [8];
  logic              stage_pair_buffer [8];
  logic              stage_tile_buffer [6];
  logic [2:0]        stage_pair_index [6];
  logic              stage_first_pair [6];
  logic              stage_last_pair [6];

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
    for (int k = 1; k < 8; k++) begin
      stage_item[k] <= stage_item[k-1];
    end
    for (int k = 1; k < 8; k++) begin
      stage_pair_buffer[k] <= stage_pair_buffer[k-1];
    end
    for (int k = 1; k < 6; k++) begin
      stage_tile_buffer[k] <= stage_tile_buffer[k-1];
    end
    for (int k = 1; k < 6; k++) begin
      stage_pair_index[k] <= stage_pair_index[k-1];
    end
    for (int k = 1; k < 6; k++) begin
      stage_first_pair[k] <= stage_first_pair[k-1];
    end
    for (int k = 1; k < 6; k++) begin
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
    order_addr <= LAST_ITEM - issue_item_next;
  end

  // Stage 1: tree order entry and table copy
  logic [7:0] entry_node;
  logic [7:0] entry_parent;
  logic [4:0] entry_weight;
  logic       entry_first;
  logic       entry_last;
  logic       entry_has_child;
  logic       entry_root;
  logic [31:0] order_word;
  logic [255:0] upward_table;

  assign order_word = order_rdata[stage_tile_buffer[1]];

  always_ff @(posedge gated_clk) begin
    if (stage_valid[1]) begin
      entry_node <= order_word[7:0];
      entry_parent <= order_word[15:8];
      entry_weight <= order_word[20:16];
      entry_first <= order_word[24];
      entry_last <= order_word[25];
      entry_has_child <= order_word[26];
      entry_root <= order_word[27];
    end
  end

  // The table is copied after the previous pass's last lookup, one cycle before the first lookup of this pass.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int w = 0; w < 32; w++) begin
        upward_table[8*w +: 8] <= 8'(255 - 8 * w);
      end
    end else if (stage_valid[1] && stage_item[1] == 8'd0 && stage_first_pair[1]) begin
      upward_table <= pending_table;
    end
  end

  assign table_copy = upward_table;

  // Stage 2: bypass decode
  // The children of a node form the sibling group that ended at its first child. If that child was one, two or three
  // nodes back, its group sum is not yet readable from the accumulator and comes from the lanes instead.
  logic [7:0] history_parent [1:3];
  logic       history_first [1:3];
  logic       match_1;
  logic       match_2;
  logic       match_3;
  logic       read_accum;
  logic [7:0] similarity_2;

  assign match_1 = entry_has_child && stage_item[2] >= 8'd1 && history_first[1] && history_parent[1] == entry_node;
  assign match_2 = entry_has_child && stage_item[2] >= 8'd2 && history_first[2] && history_parent[2] == entry_node;
  assign match_3 = entry_has_child && stage_item[2] >= 8'd3 && history_first[3] && history_parent[3] == entry_node;
  assign read_accum = entry_has_child && !match_1 && !match_2 && !match_3;

  similarity_lookup u_lookup (
    .table_entries (upward_table),
    .weight        (entry_weight),
    .similarity    (similarity_2)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      history_parent[1] <= entry_parent;
      history_first[1] <= entry_first;
      for (int d = 2; d <= 3; d++) begin
        history_parent[d] <= history_parent[d-1];
        history_first[d] <= history_first[d-1];
      end
    end
  end

  // Per-node decode, carried to the stage that uses it
  logic       node_accum [3:4];
  logic       node_history_2 [3:4];
  logic       node_history_3 [3:4];
  logic       node_bypass [3:5];
  logic       node_last [3:5];
  logic       node_group_end [3:9];
  logic [7:0] node_parent [3:9];
  logic [7:0] node_similarity [3:6];

  always_ff @(posedge gated_clk) begin
    node_accum[3] <= read_accum;
    node_history_2[3] <= match_2;
    node_history_3[3] <= match_3;
    node_bypass[3] <= match_1;
    node_last[3] <= entry_last;
    node_group_end[3] <= entry_first && !entry_root;
    node_parent[3] <= entry_parent;
    node_similarity[3] <= similarity_2;
    node_accum[4] <= node_accum[3];
    node_history_2[4] <= node_history_2[3];
    node_history_3[4] <= node_history_3[3];
    for (int k = 4; k <= 5; k++) begin
      node_bypass[k] <= node_bypass[k-1];
      node_last[k] <= node_last[k-1];
    end
    for (int k = 4; k <= 9; k++) begin
      node_group_end[k] <= node_group_end[k-1];
      node_parent[k] <= node_parent[k-1];
    end
    for (int k = 4; k <= 6; k++) begin
      node_similarity[k] <= node_similarity[k-1];
    end
  end

  // Stage 3 reads and stage 10 write
  // The port registers take a read from stage 2 and a write from stage 9, which never hold a node in the same
  // cycle, so the accumulator sees reads on one phase and writes on the other.
  always_ff @(posedge clk) begin
    if (reset) begin
      raw_ce <= '0;
      accum_ce <= 1'b0;
      accum_we <= 1'b0;
    end else begin
      raw_ce[0] <= stage_valid[2] && !stage_pair_buffer[2];
      raw_ce[1] <= stage_valid[2] && stage_pair_buffer[2];
      accum_ce <= (stage_valid[2] && read_accum) || (stage_valid[9] && node_group_end[9]);
      accum_we <= stage_valid[9] && node_group_end[9];
    end
    raw_addr <= entry_node;
    accum_addr <= stage_valid[9] ? node_parent[9] : entry_node;
  end

  // Stage 4: memory data registers
  logic [127:0] raw_word;
  logic [255:0] accum_word;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[4]) begin
      raw_word <= raw_rdata[stage_pair_buffer[4]];
    end
    if (stage_valid[4] && node_accum[4]) begin
      accum_word <= accum_rdata;
    end
  end

  // Lane controls
  // Each control is loaded when its node reaches the stage before and holds for both slices. Every lane has its own
  // copy, so that no register drives the operand multiplexers or the partial products of all lanes.
  logic [LANES-1:0]      operand_slice;
  logic [LANES-1:0]      operand_accum;
  logic [LANES-1:0]      operand_history_2;
  logic [LANES-1:0]      operand_history_3;
  logic [LANES-1:0]      loop_bypass;
  logic [LANES-1:0]      loop_last;
  logic [LANES-1:0][7:0] loop_similarity;

  always_ff @(posedge gated_clk) begin
    operand_slice <= {LANES{!stage_valid[4]}};
    if (stage_valid[4]) begin
      operand_accum <= {LANES{node_accum[4]}};
      operand_history_2 <= {LANES{node_history_2[4]}};
      operand_history_3 <= {LANES{node_history_3[4]}};
    end
    if (stage_valid[5]) begin
      loop_bypass <= {LANES{node_bypass[5]}};
      loop_last <= {LANES{node_last[5]}};
    end
    if (stage_valid[6]) begin
      loop_similarity <= {LANES{node_similarity[6]}};
    end
  end

  // Lanes
  logic [LANES-1:0][15:0] lane_result;
  logic [LANES-1:0][15:0] lane_group_sum;
  logic [LANES-1:0][15:0] lane_group_sum_delayed;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    upward_lane u_lane (
      .clk               (gated_clk),
      .raw_cost          (raw_word[64*operand_slice[lane] + 8*lane +: 8]),
      .accum_value       (accum_word[128*operand_slice[lane] + 16*lane +: 16]),
      .use_accum         (operand_accum[lane]),
      .use_history_2     (operand_history_2[lane]),
      .use_history_3     (operand_history_3[lane]),
      .bypass_group      (loop_bypass[lane]),
      .last_sibling      (loop_last[lane]),
      .similarity        (loop_similarity[lane]),
      .result_value      (lane_result[lane]),
      .group_sum         (lane_group_sum[lane]),
      .group_sum_delayed (lane_group_sum_delayed[lane])
    );
  end

  // Stage 8: result write of both slices
  logic [LANES-1:0][15:0] result_slice_a;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[7]) begin
      result_slice_a <= lane_result;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_ce <= '0;
    end else begin
      result_ce[0] <= stage_valid[7] && !stage_pair_buffer[7];
      result_ce[1] <= stage_valid[7] && stage_pair_buffer[7];
    end
    result_addr <= LAST_ITEM - stage_item[7];
  end

  assign result_wdata = {128'(lane_result), 128'(result_slice_a)};

  // Stage 10: accumulator write data, slice B just out of stage X and slice A one cycle older
  assign accum_wdata = {128'(lane_group_sum), 128'(lane_group_sum_delayed)};

  // Downward pass start, at stage 6 of the last node
  always_ff @(posedge clk) begin
    if (reset) begin
      down_start <= 1'b0;
    end else begin
      down_start <= stage_valid[5] && stage_item[5] == LAST_ITEM;
    end
    down_pair_buffer <= stage_pair_buffer[5];
    down_tile_buffer <= stage_tile_buffer[5];
    down_pair_index <= stage_pair_index[5];
    down_first_pair <= stage_first_pair[5];
    down_last_pair <= stage_last_pair[5];
  end

  assign active = issuing || (|stage_valid);

endmodule
