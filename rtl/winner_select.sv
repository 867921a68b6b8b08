// Winner selection: reduces the lanes of each slice to the best cost, the second cost and the disparity of the
// best, joins the two slices of the pair and merges the result with the winner stored for the pixel by the earlier
// pairs of the tile. The stored word is read three cycles before it is written back, so reads and writes fall on
// opposite cycles. The first pair of a tile writes without reading. After the last write of a tile the output
// burst starts.
module winner_select #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  // Costs from the downward pass
  input  logic                   values_valid,
  input  logic [LANES-1:0][15:0] values,
  input  logic                   node_valid,
  input  logic [7:0]             node,
  input  logic                   node_tile_buffer,
  input  logic [2:0]             node_pair_index,
  input  logic                   node_first_pair,
  input  logic                   node_last,

  // Winner buffers
  output logic [1:0]             winner_ce,
  output logic [1:0]             winner_we,
  output logic [7:0]             winner_addr,
  output logic [63:0]            winner_wdata,
  input  logic [1:0][63:0]       winner_rdata,

  // Output burst start
  output logic                   burst_start,
  output logic                   burst_tile_buffer,

  output logic                   active
);

  localparam int STAGES = 4;

  // Node pipeline
  // Stage 1 is the cycle after slice A arrived. The stored word is read in stage 2 and written in stage 5.
  logic [STAGES:1] stage_valid;
  logic [7:0]      stage_node [1:STAGES];
  logic            stage_tile_buffer [1:STAGES];
  logic [2:0]      stage_pair_index [1:STAGES];
  logic            stage_first_pair [1:STAGES];
  logic            stage_last [1:STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], node_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_node[1] <= node;
    stage_tile_buffer[1] <= node_tile_buffer;
    stage_pair_index[1] <= node_pair_index;
    stage_first_pair[1] <= node_first_pair;
    stage_last[1] <= node_last;
    for (int k = 2; k <= STAGES; k++) begin
      stage_node[k] <= stage_node[k-1];
      stage_tile_buffer[k] <= stage_tile_buffer[k-1];
      stage_pair_index[k] <= stage_pair_index[k-1];
      stage_first_pair[k] <= stage_first_pair[k-1];
      stage_last[k] <= stage_last[k-1];
    end
  end

  // Clock gate
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset || values_valid || (|stage_valid)),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Lanes to quarters
  // A lane alone has no second cost, so it enters as 65,535, which changes no minimum over two or more lanes.
  localparam int QUARTERS = LANES / 2;
  localparam int HALVES = LANES / 4;

  logic [QUARTERS-1:0][15:0] quarter_best;
  logic [QUARTERS-1:0][15:0] quarter_second;
  logic [QUARTERS-1:0][2:0]  quarter_disparity;

  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    winner_merge #(.DISPARITY_BITS(3)) u_merge (
      .low_best       (values[2*q]),
      .low_second     (16'hffff),
      .low_disparity  (3'(2*q)),
      .high_best      (values[2*q+1]),
      .high_second    (16'hffff),
      .high_disparity (3'(2*q+1)),
      .best           (quarter_best[q]),
      .second         (quarter_second[q]),
      .disparity      (quarter_disparity[q])
    );
  end

  // Quarters to halves
  logic [HALVES-1:0][15:0] half_best;
  logic [HALVES-1:0][15:0] half_second;
  logic [HALVES-1:0][2:0]  half_disparity;
  logic [HALVES-1:0][15:0] half_best_held;
  logic [HALVES-1:0][15:0] half_second_held;
  logic [HALVES-1:0][1:0]  half_disparity_held;

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    winner_merge #(.DISPARITY_BITS(3)) u_merge (
      .low_best       (quarter_best[2*h]),
      .low_second     (quarter_second[2*h]),
      .low_disparity  (quarter_disparity[2*h]),
      .high_best      (quarter_best[2*h+1]),
      .high_second    (quarter_second[2*h+1]),
      .high_disparity (quarter_disparity[2*h+1]),
      .best           (half_best[h]),
      .second         (half_second[h]),
      .disparity      (half_disparity[h])
    );
  end

  // Bit 2 of a half's disparity is the half's own index, so only bits 1:0 are held.
  always_ff @(posedge gated_clk) begin
    half_best_held <= half_best;
    half_second_held <= half_second;
    for (int h = 0; h < HALVES; h++) begin
      half_disparity_held[h] <= half_disparity[h][1:0];
    end
  end

  // Halves to a slice, one cycle behind the lanes
  logic [15:0] slice_best;
  logic [15:0] slice_second;
  logic [2:0]  slice_disparity;
  logic [15:0] slice_best_held;
  logic [15:0] slice_second_held;
  logic [2:0]  slice_disparity_held;
  logic [15:0] slice_a_best;
  logic [15:0] slice_a_second;
  logic [2:0]  slice_a_disparity;

  winner_merge #(.DISPARITY_BITS(3)) u_slice_merge (
    .low_best       (half_best_held[0]),
    .low_second     (half_second_held[0]),
    .low_disparity  ({1'b0, half_disparity_held[0]}),
    .high_best      (half_best_held[1]),
    .high_second    (half_second_held[1]),
    .high_disparity ({1'b1, half_disparity_held[1]}),
    .best           (slice_best),
    .second         (slice_second),
    .disparity      (slice_disparity)
  );

  always_ff @(posedge gated_clk) begin
    slice_best_held <= slice_best;
    slice_second_held <= slice_second;
    slice_disparity_held <= slice_disparity;
    if (stage_valid[2]) begin
      slice_a_best <= slice_best_held;
      slice_a_second <= slice_second_held;
      slice_a_disparity <= slice_disparity_held;
    end
  end

  // Stage 3: slice A below slice B
  logic [15:0] pair_best;
  logic [15:0] pair_second;
  logic [3:0]  pair_disparity;
  logic [15:0] pair_best_held;
  logic [15:0] pair_second_held;
  logic [3:0]  pair_disparity_held;

  winner_merge #(.DISPARITY_BITS(4)) u_pair_merge (
    .low_best       (slice_a_best),
    .low_second     (slice_a_second),
    .low_disparity  ({1'b0, slice_a_disparity}),
    .high_best      (slice_best_held),
    .high_second    (slice_second_held),
    .high_disparity ({1'b1, slice_disparity_held}),
    .best           (pair_best),
    .second         (pair_second),
    .disparity      (pair_disparity)
  );

  always_ff @(posedge gated_clk) begin
    if (stage_valid[3]) begin
      pair_best_held <= pair_best;
      pair_second_held <= pair_second;
      pair_disparity_held <= pair_disparity;
    end
  end

  // Stage 2: stored winner read, data registered in stage 3
  // The port registers take a read from stage 1 and a write from stage 4, which never hold a node in the same
  // cycle.
  logic [38:0] stored_word;
  logic        read_stored;

  assign read_stored = stage_valid[1] && !stage_first_pair[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_ce <= '0;
      winner_we <= '0;
    end else begin
      winner_ce[0] <= (read_stored && !stage_tile_buffer[1]) || (stage_valid[4] && !stage_tile_buffer[4]);
      winner_ce[1] <= (read_stored && stage_tile_buffer[1]) || (stage_valid[4] && stage_tile_buffer[4]);
      winner_we[0] <= stage_valid[4] && !stage_tile_buffer[4];
      winner_we[1] <= stage_valid[4] && stage_tile_buffer[4];
    end
    winner_addr <= stage_valid[4] ? stage_node[4] : stage_node[1];
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[3] && !stage_first_pair[3]) begin
      stored_word <= winner_rdata[stage_tile_buffer[3]][38:0];
    end
  end

  // Stage 4: stored winner below the pair
  logic [15:0] merged_best;
  logic [15:0] merged_second;
  logic [6:0]  merged_disparity;

  winner_merge #(.DISPARITY_BITS(7)) u_stored_merge (
    .low_best       (stored_word[15:0]),
    .low_second     (stored_word[31:16]),
    .low_disparity  (stored_word[38:32]),
    .high_best      (pair_best_held),
    .high_second    (pair_second_held),
    .high_disparity ({stage_pair_index[4], pair_disparity_held}),
    .best           (merged_best),
    .second         (merged_second),
    .disparity      (merged_disparity)
  );

  always_ff @(posedge gated_clk) begin
    if (stage_valid[4]) begin
      if (stage_first_pair[4]) begin
        winner_wdata <= {25'd0, stage_pair_index[4], pair_disparity_held, pair_second_held, pair_best_held};
      end else begin
        winner_wdata <= {25'd0, merged_disparity, merged_second, merged_best};
      end
    end
  end

  // Stage 5: write and burst start
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_start <= 1'b0;
    end else begin
      burst_start <= stage_valid[4] && stage_last[4];
    end
    burst_tile_buffer <= stage_tile_buffer[4];
  end

  assign active = values_valid || (|stage_valid) || burst_start;

endmodule
