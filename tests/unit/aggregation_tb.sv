// Unit testbench of the aggregation core against a reference of both passes and the winner selection
`timescale 1ns / 1ps

module aggregation_tb;

  localparam int LANES = 8;
  localparam int DISPARITIES = 96;
  localparam int BEATS = 3072;
  localparam int MAX_TILES = 24;
  localparam int EXPECTED_LATENCY = 1047;
  localparam int RESET_CYCLES = 16;

  // Clock and reset
  // The reset synchronizer asserts with the pin and releases two edges after it.
  logic       clk = 1'b0;
  logic       reset_pin = 1'b1;
  logic [1:0] reset_stages;
  logic       reset;

  always #0.561 clk = !clk;

  always_ff @(posedge clk or posedge reset_pin) begin
    if (reset_pin) begin
      reset_stages <= 2'b11;
    end else begin
      reset_stages <= {reset_stages[0], 1'b0};
    end
  end

  assign reset = reset_stages[1];

  longint cycle = 0;
  logic   reset_seen = 1'b0;
  logic   bench_reset;

  // Nothing is judged before the first reset has reached the core, whatever the start state.
  always @(posedge clk) begin
    if (reset) reset_seen <= 1'b1;
  end

  assign bench_reset = reset || !reset_seen;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device and memories
  logic                   cost_valid;
  logic                   cost_ready;
  logic [63:0]            cost_data;
  logic                   disp_valid;
  logic [15:0]            disp_data;
  logic [1:0]             tree_valid;
  logic [1:0]             tree_release;
  logic [1:0]             core_order_ce;
  logic [1:0][7:0]        core_order_addr;
  logic [1:0][31:0]       order_rdata;
  logic [255:0]           pending_table;
  logic                   core_busy;
  logic [1:0]             raw_cost_ce;
  logic [1:0]             raw_cost_we;
  logic [1:0][7:0]        raw_cost_addr;
  logic [1:0][127:0]      raw_cost_wdata;
  logic [1:0][127:0]      raw_cost_rdata;
  logic [1:0]             upward_result_ce;
  logic [1:0]             upward_result_we;
  logic [1:0][7:0]        upward_result_addr;
  logic [1:0][255:0]      upward_result_wdata;
  logic [1:0][255:0]      upward_result_rdata;
  logic                   upward_accum_ce;
  logic                   upward_accum_we;
  logic [7:0]             upward_accum_addr;
  logic [255:0]           upward_accum_wdata;
  logic [255:0]           upward_accum_rdata;
  logic                   downward_cost_ce;
  logic                   downward_cost_we;
  logic [7:0]             downward_cost_addr;
  logic [255:0]           downward_cost_wdata;
  logic [255:0]           downward_cost_rdata;
  logic [1:0]             winner_ce;
  logic [1:0]             winner_we;
  logic [1:0][7:0]        winner_addr;
  logic [1:0][63:0]       winner_wdata;
  logic [1:0][63:0]       winner_rdata;
  logic [1:0]             builder_ce;
  logic [7:0]             builder_addr;
  logic [31:0]            builder_wdata;

  aggregation_core #(.LANES(LANES)) u_core (
    .clk                 (clk),
    .reset               (reset),
    .reset_active_async  (reset_pin),
    .test_enable         (1'b0),
    .cost_valid          (cost_valid),
    .cost_ready          (cost_ready),
    .cost_data           (cost_data),
    .disp_valid          (disp_valid),
    .disp_data           (disp_data),
    .tree_valid          (tree_valid),
    .tree_release        (tree_release),
    .core_order_ce       (core_order_ce),
    .core_order_addr     (core_order_addr),
    .order_rdata         (order_rdata),
    .pending_table       (pending_table),
    .core_busy           (core_busy),
    .raw_cost_ce         (raw_cost_ce),
    .raw_cost_we         (raw_cost_we),
    .raw_cost_addr       (raw_cost_addr),
    .raw_cost_wdata      (raw_cost_wdata),
    .raw_cost_rdata      (raw_cost_rdata),
    .upward_result_ce    (upward_result_ce),
    .upward_result_we    (upward_result_we),
    .upward_result_addr  (upward_result_addr),
    .upward_result_wdata (upward_result_wdata),
    .upward_result_rdata (upward_result_rdata),
    .upward_accum_ce     (upward_accum_ce),
    .upward_accum_we     (upward_accum_we),
    .upward_accum_addr   (upward_accum_addr),
    .upward_accum_wdata  (upward_accum_wdata),
    .upward_accum_rdata  (upward_accum_rdata),
    .downward_cost_ce    (downward_cost_ce),
    .downward_cost_we    (downward_cost_we),
    .downward_cost_addr  (downward_cost_addr),
    .downward_cost_wdata (downward_cost_wdata),
    .downward_cost_rdata (downward_cost_rdata),
    .winner_ce           (winner_ce),
    .winner_we           (winner_we),
    .winner_addr         (winner_addr),
    .winner_wdata        (winner_wdata),
    .winner_rdata        (winner_rdata)
  );

  for (genvar b = 0; b < 2; b++) begin : g_buffers
    raw_cost_memory u_raw_cost (
      .clk   (clk),
      .ce    (raw_cost_ce[b]),
      .we    (raw_cost_we[b]),
      .addr  (raw_cost_addr[b]),
      .wdata (raw_cost_wdata[b]),
      .rdata (raw_cost_rdata[b])
    );

    result_memory u_upward_result (
      .clk   (clk),
      .ce    (upward_result_ce[b]),
      .we    (upward_result_we[b]),
      .addr  (upward_result_addr[b]),
      .wdata (upward_result_wdata[b]),
      .rdata (upward_result_rdata[b])
    );

    winner_memory u_winner (
      .clk   (clk),
      .ce    (winner_ce[b]),
      .we    (winner_we[b]),
      .addr  (winner_addr[b]),
      .wdata (winner_wdata[b]),
      .rdata (winner_rdata[b])
    );

    tree_order_memory u_tree_order (
      .clk   (clk),
      .ce    (builder_ce[b] || core_order_ce[b]),
      .we    (builder_ce[b]),
      .addr  (builder_ce[b] ? builder_addr : core_order_addr[b]),
      .wdata (builder_wdata),
      .rdata (order_rdata[b])
    );
  end

  result_memory u_upward_accum (
    .clk   (clk),
    .ce    (upward_accum_ce),
    .we    (upward_accum_we),
    .addr  (upward_accum_addr),
    .wdata (upward_accum_wdata),
    .rdata (upward_accum_rdata)
  );

  result_memory u_downward_cost (
    .clk   (clk),
    .ce    (downward_cost_ce),
    .we    (downward_cost_we),
    .addr  (downward_cost_addr),
    .wdata (downward_cost_wdata),
    .rdata (downward_cost_rdata)
  );

  // Test data
  // Tile t of the run has its tree order entries, its costs and, once the core has copied it, its table.
  logic [31:0] tree_entry [MAX_TILES][256];
  logic [7:0]  tile_cost [MAX_TILES][256][DISPARITIES];
  logic [15:0] expected [MAX_TILES][256];
  logic        expected_known [MAX_TILES];
  logic [15:0] case_expected [MAX_TILES][256];
  logic        case_checked;
  longint      tree_ready_cycle [MAX_TILES];
  longint      last_beat_cycle [MAX_TILES];
  longint      first_beat_cycle [MAX_TILES];

  string  test_name;
  string  case_dir;
  int     seed;
  int     tiles;
  int     errors = 0;
  int     gap_percent = 0;
  int     late_tree = 0;
  int     table_changes = 0;
  int     reset_at_tile = -1;
  int     tile_base = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  function automatic logic [255:0] reset_table();
    logic [255:0] entries;
    for (int w = 0; w < 32; w++) begin
      entries[8*w +: 8] = 8'(255 - 8 * w);
    end
    return entries;
  endfunction

  function automatic logic [255:0] random_table();
    logic [255:0] entries;
    for (int w = 0; w < 32; w++) begin
      entries[8*w +: 8] = 8'($urandom_range(0, 255));
    end
    return entries;
  endfunction

  // Trees
  // A grid tree is a set of edges, edge 2p the left edge of pixel p and edge 2p + 1 its upper edge.
  // Its breadth-first order follows the builder's rule: neighbours up, left, right, down.
  int          order_node [256];
  int          order_parent_position [256];
  logic [4:0]  order_weight [256];

  function automatic void entries_from_order(input int tile);
    logic has_child [256];
    for (int j = 0; j < 256; j++) begin
      has_child[j] = 1'b0;
    end
    for (int j = 1; j < 256; j++) begin
      has_child[order_parent_position[j]] = 1'b1;
    end
    for (int j = 0; j < 256; j++) begin
      logic first;
      logic last;
      logic [7:0] parent;
      first = (j == 0) || (j == 1) || order_parent_position[j-1] != order_parent_position[j];
      last = (j == 0) || (j == 255) || order_parent_position[j+1] != order_parent_position[j];
      parent = (j == 0) ? 8'd0 : 8'(order_node[order_parent_position[j]]);
      tree_entry[tile][j] = {4'd0, j == 0, has_child[j], last, first, 3'd0, (j == 0) ? 5'd0 : order_weight[j],
                             parent, 8'(order_node[j])};
    end
  endfunction

  function automatic void grid_order(input bit in_tree [512], input logic [4:0] weight [512]);
    int position [256];
    int tail;
    for (int p = 0; p < 256; p++) begin
      position[p] = -1;
    end
    order_node[0] = 0;
    order_parent_position[0] = -1;
    position[0] = 0;
    tail = 1;
    for (int head = 0; head < tail; head++) begin
      int v;
      int neighbour [4];
      int edge_id [4];
      v = order_node[head];
      neighbour = '{v - 16, v - 1, v + 1, v + 16};
      edge_id = '{2 * v + 1, 2 * v, 2 * (v + 1), 2 * (v + 16) + 1};
      for (int n = 0; n < 4; n++) begin
        bit exists;
        case (n)
          0: exists = v / 16 > 0;
          1: exists = v % 16 > 0;
          2: exists = v % 16 < 15;
          default: exists = v / 16 < 15;
        endcase
        if (exists && in_tree[edge_id[n]] && position[neighbour[n]] < 0) begin
          position[neighbour[n]] = tail;
          order_node[tail] = neighbour[n];
          order_parent_position[tail] = head;
          order_weight[tail] = weight[edge_id[n]];
          tail++;
        end
      end
    end
    if (tail != 256) begin
      $fatal(1, "grid tree does not span the tile");
    end
  endfunction

  function automatic void make_grid_tree(input int tile, input int shape);
    bit         in_tree [512];
    logic [4:0] weight [512];
    for (int e = 0; e < 512; e++) begin
      in_tree[e] = 1'b0;
      weight[e] = 5'($urandom_range(0, 31));
    end
    case (shape)
      // Snake: every row, joined at alternate ends, a path of 256 nodes
      1: begin
        for (int p = 0; p < 256; p++) begin
          if (p % 16 > 0) in_tree[2 * p] = 1'b1;
          if (p / 16 > 0 && ((p / 16) % 2 == 1 ? p % 16 == 15 : p % 16 == 0)) in_tree[2 * p + 1] = 1'b1;
        end
      end
      // Comb of columns hanging from the top row
      2: begin
        for (int p = 0; p < 256; p++) begin
          if (p % 16 > 0 && p / 16 == 0) in_tree[2 * p] = 1'b1;
          if (p / 16 > 0) in_tree[2 * p + 1] = 1'b1;
        end
      end
      // Comb of rows hanging from the left column
      3: begin
        for (int p = 0; p < 256; p++) begin
          if (p % 16 > 0) in_tree[2 * p] = 1'b1;
          if (p / 16 > 0 && p % 16 == 0) in_tree[2 * p + 1] = 1'b1;
        end
      end
      // Random spanning tree: edges in random order, each taken if it joins two sets
      default: begin
        int set_of [256];
        int edges [512];
        int accepted;
        for (int p = 0; p < 256; p++) set_of[p] = p;
        for (int e = 0; e < 512; e++) edges[e] = e;
        for (int e = 511; e > 0; e--) begin
          int other;
          int swap;
          other = $urandom_range(0, e);
          swap = edges[e];
          edges[e] = edges[other];
          edges[other] = swap;
        end
        accepted = 0;
        for (int k = 0; k < 512 && accepted < 255; k++) begin
          int e;
          int a;
          int b;
          e = edges[k];
          a = e / 2;
          if (e % 2 == 0) begin
            if (a % 16 == 0) continue;
            b = a - 1;
          end else begin
            if (a / 16 == 0) continue;
            b = a - 16;
          end
          if (set_of[a] != set_of[b]) begin
            int old_set;
            old_set = set_of[b];
            for (int p = 0; p < 256; p++) begin
              if (set_of[p] == old_set) set_of[p] = set_of[a];
            end
            in_tree[e] = 1'b1;
            accepted++;
          end
        end
      end
    endcase
    grid_order(in_tree, weight);
    entries_from_order(tile);
  endfunction

  // A tree that is not a grid tree: random labels and up to max_children children a node, built breadth first.
  function automatic void make_free_tree(input int tile, input int max_children);
    int label [256];
    int count;
    int head;
    for (int p = 0; p < 256; p++) label[p] = p;
    for (int p = 255; p > 1; p--) begin
      int other;
      int swap;
      other = $urandom_range(1, p);
      swap = label[p];
      label[p] = label[other];
      label[other] = swap;
    end
    order_node[0] = 0;
    order_parent_position[0] = -1;
    count = 1;
    head = 0;
    while (count < 256) begin
      int children;
      children = $urandom_range(0, max_children);
      if (head == count - 1 && children == 0) children = 1;
      if (children > 256 - count) children = 256 - count;
      for (int c = 0; c < children; c++) begin
        order_node[count] = label[count];
        order_parent_position[count] = head;
        order_weight[count] = 5'($urandom_range(0, 31));
        count++;
      end
      head++;
    end
    entries_from_order(tile);
  endfunction

  // Costs
  function automatic void make_costs(input int tile, input int mode);
    for (int p = 0; p < 256; p++) begin
      int minimum;
      minimum = $urandom_range(0, DISPARITIES - 1);
      for (int d = 0; d < DISPARITIES; d++) begin
        case (mode)
          1: tile_cost[tile][p][d] = 8'($urandom_range(0, 3));
          2: tile_cost[tile][p][d] = 8'd255;
          3: tile_cost[tile][p][d] = 8'd0;
          4: tile_cost[tile][p][d] = (d == minimum) ? 8'($urandom_range(0, 20)) : 8'($urandom_range(40, 255));
          default: tile_cost[tile][p][d] = 8'($urandom_range(0, 255));
        endcase
      end
    end
  endfunction

  // Reference
  function automatic int saturate(input int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic int product(input int similarity, input int value);
    return (similarity * value) / 256;
  endfunction

  function automatic void make_expected(input int tile, input logic [255:0] entries);
    int node [256];
    int parent_position [256];
    int similarity [256];
    int position_of [256];
    int upward [256];
    int children [256];
    int downward [256];
    int best [256];
    int second [256];
    int disparity [256];
    for (int j = 0; j < 256; j++) begin
      node[j] = tree_entry[tile][j][7:0];
      position_of[node[j]] = j;
      similarity[j] = entries[8 * tree_entry[tile][j][20:16] +: 8];
    end
    for (int j = 0; j < 256; j++) begin
      parent_position[j] = (j == 0) ? -1 : position_of[tree_entry[tile][j][15:8]];
      best[node[j]] = 65536;
      second[node[j]] = 65536;
      disparity[node[j]] = 0;
    end
    for (int d = 0; d < DISPARITIES; d++) begin
      for (int j = 0; j < 256; j++) children[j] = 0;
      for (int j = 255; j >= 0; j--) begin
        upward[j] = saturate(tile_cost[tile][node[j]][d] + children[j]);
        if (j > 0) begin
          children[parent_position[j]] = saturate(children[parent_position[j]] + product(similarity[j], upward[j]));
        end
      end
      downward[0] = upward[0];
      for (int j = 1; j < 256; j++) begin
        int share;
        int remainder;
        share = product(similarity[j], upward[j]);
        remainder = downward[parent_position[j]] - share;
        if (remainder < 0) remainder = 0;
        downward[j] = saturate(upward[j] + product(similarity[j], remainder));
      end
      for (int j = 0; j < 256; j++) begin
        int v;
        v = node[j];
        if (downward[j] < best[v]) begin
          second[v] = best[v];
          best[v] = downward[j];
          disparity[v] = d;
        end else if (downward[j] < second[v]) begin
          second[v] = downward[j];
        end
      end
    end
    for (int p = 0; p < 256; p++) begin
      int margin;
      margin = second[p] - best[p];
      if (margin > 511) margin = 511;
      expected[tile][p] = {9'(margin), 7'(disparity[p])};
    end
    expected_known[tile] = 1'b1;
  endfunction

  // Cases written by the reference model
  // The tree file gives each pixel's parent and weight, from which the builder's order is rebuilt.
  logic [63:0] case_cost [MAX_TILES * BEATS];
  logic [15:0] case_tree [MAX_TILES * 256];
  logic [7:0]  case_table [32];
  logic [15:0] case_disp [MAX_TILES * 256];

  function automatic int load_case(input string directory, input bit alternate);
    int file;
    int count;
    string key;
    int value;
    file = $fopen({directory, "/case.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/case.txt", directory);
    end
    count = 0;
    while (!$feof(file)) begin
      if ($fscanf(file, "%s %d\n", key, value) == 2 && key == "tiles") begin
        count = value;
      end
    end
    $fclose(file);
    if (count == 0 || count > MAX_TILES) begin
      $fatal(1, "case %s has no usable tile count", directory);
    end
    $readmemh({directory, "/cost.hex"}, case_cost);
    $readmemh({directory, "/tree.hex"}, case_tree);
    $readmemh({directory, alternate ? "/table_alt.hex" : "/table.hex"}, case_table);
    $readmemh({directory, alternate ? "/disp_alt.hex" : "/disp.hex"}, case_disp);
    for (int t = 0; t < count; t++) begin
      bit         in_tree [512];
      logic [4:0] weight [512];
      for (int e = 0; e < 512; e++) begin
        in_tree[e] = 1'b0;
        weight[e] = 5'd0;
      end
      for (int p = 1; p < 256; p++) begin
        int parent;
        int e;
        parent = case_tree[t * 256 + p][15:8];
        if (parent == p - 1) e = 2 * p;
        else if (parent == p + 1) e = 2 * (p + 1);
        else if (parent == p - 16) e = 2 * p + 1;
        else e = 2 * (p + 16) + 1;
        in_tree[e] = 1'b1;
        weight[e] = case_tree[t * 256 + p][4:0];
      end
      grid_order(in_tree, weight);
      entries_from_order(t);
      for (int beat = 0; beat < BEATS; beat++) begin
        int pair;
        int pixel;
        int slice;
        pair = beat / 512;
        pixel = (beat % 512) / 2;
        slice = beat % 2;
        for (int lane = 0; lane < LANES; lane++) begin
          tile_cost[t][pixel][16 * pair + 8 * slice + lane] = case_cost[t * BEATS + beat][8 * lane +: 8];
        end
      end
      for (int p = 0; p < 256; p++) begin
        case_expected[t][p] = case_disp[t * 256 + p];
      end
    end
    return count;
  endfunction

  // Builder stand-in
  // It writes tile t's tree into buffer t mod 2 while that buffer holds no tree, one entry a cycle, and then marks
  // it valid. With late trees it waits until a random time after the tile's first cost beat before marking it.
  int          build_tile;
  int          build_position;
  int          build_state;
  int          build_buffer;

  assign build_buffer = (build_tile - tile_base) % 2;

  always @(posedge clk) begin
    if (bench_reset) begin
      tree_valid <= 2'b00;
      build_state <= 0;
      build_tile <= tile_base;
      builder_ce <= 2'b00;
    end else begin
      builder_ce <= 2'b00;
      for (int b = 0; b < 2; b++) begin
        if (tree_release[b]) begin
          if (!tree_valid[b]) fail($sformatf("release of tree buffer %0d that holds no tree", b));
          tree_valid[b] <= 1'b0;
        end
      end
      case (build_state)
        0: begin
          if (build_tile < tiles && !tree_valid[build_buffer]) begin
            build_state <= 1;
            build_position <= 0;
          end
        end
        1: begin
          builder_ce[build_buffer] <= 1'b1;
          builder_addr <= 8'(build_position);
          builder_wdata <= tree_entry[build_tile][build_position];
          build_position <= build_position + 1;
          if (build_position == 255) build_state <= 2;
        end
        default: begin
          if (late_tree == 0 || (tree_ready_cycle[build_tile] != 0 && cycle >= tree_ready_cycle[build_tile])) begin
            tree_valid[build_buffer] <= 1'b1;
            build_tile <= build_tile + 1;
            build_state <= 0;
          end
        end
      endcase
    end
  end

  // Cost stream
  int   drive_tile;
  int   drive_beat;
  int   stall_cycles;
  int   gap_cycles;

  function automatic logic [63:0] beat_word(input int tile, input int beat);
    logic [63:0] word;
    int pair;
    int pixel;
    int slice;
    pair = beat / 512;
    pixel = (beat % 512) / 2;
    slice = beat % 2;
    for (int lane = 0; lane < LANES; lane++) begin
      word[8 * lane +: 8] = tile_cost[tile][pixel][16 * pair + 8 * slice + lane];
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (bench_reset) begin
      cost_valid <= 1'b0;
      drive_tile <= tile_base;
      drive_beat <= 0;
    end else begin
      int tile_now;
      int beat_now;
      tile_now = drive_tile;
      beat_now = drive_beat;
      if (cost_valid && cost_ready) begin
        if (beat_now == 0) begin
          first_beat_cycle[tile_now] = cycle;
          if (late_tree != 0) tree_ready_cycle[tile_now] = cycle + longint'($urandom_range(300, 1500));
        end
        if (beat_now == BEATS - 1) begin
          last_beat_cycle[tile_now] = cycle;
          tile_now++;
          beat_now = 0;
        end else begin
          beat_now++;
        end
      end else if (cost_valid) begin
        stall_cycles++;
      end
      drive_tile <= tile_now;
      drive_beat <= beat_now;
      if (cost_valid && !cost_ready) begin
        cost_valid <= 1'b1;
      end else if (tile_now < tiles && $urandom_range(0, 99) >= gap_percent) begin
        cost_valid <= 1'b1;
        cost_data <= beat_word(tile_now, beat_now);
      end else begin
        cost_valid <= 1'b0;
        if (tile_now < tiles) gap_cycles++;
      end
    end
  end

  // Table
  // The core copies the pending table when the upward pass starts a tile's first pair; the bench takes the table
  // seen at that copy as the tile's table.
  int           copy_tile;
  logic [255:0] initial_table;
  longint       table_change_cycle = -1;

  always @(posedge clk) begin
    if (bench_reset) begin
      copy_tile <= tile_base;
    end else if (u_core.u_upward_pass.stage_valid[1] && u_core.u_upward_pass.stage_item[1] == 8'd0
                 && u_core.u_upward_pass.stage_first_pair[1]) begin
      make_expected(copy_tile, pending_table);
      copy_tile <= copy_tile + 1;
      if (table_changes != 0) begin
        table_change_cycle <= cycle + longint'($urandom_range(100, 500));
      end
    end
  end

  // A change between the two copies of one tile is the case that would split a tile between two tables.
  int           split_windows = 0;
  logic         between_copies = 1'b0;
  logic [255:0] table_at_copy;

  always @(posedge clk) begin
    if (bench_reset) begin
      between_copies <= 1'b0;
    end else if (u_core.u_upward_pass.stage_valid[1] && u_core.u_upward_pass.stage_item[1] == 8'd0
                 && u_core.u_upward_pass.stage_first_pair[1]) begin
      between_copies <= 1'b1;
      table_at_copy <= pending_table;
    end else if (u_core.u_downward_pass.stage_valid[1] && u_core.u_downward_pass.stage_item[1] == 8'd0
                 && u_core.u_downward_pass.stage_first_pair[1]) begin
      between_copies <= 1'b0;
      if (pending_table != table_at_copy) split_windows <= split_windows + 1;
    end
  end

  always @(posedge clk) begin
    if (reset_pin) begin
      pending_table <= initial_table;
    end else if (table_changes != 0 && (cycle == table_change_cycle || $urandom_range(0, 999) == 0)) begin
      pending_table <= random_table();
    end
  end

  // Output monitor
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
  end

  int     burst_tile;
  int     burst_pixel;
  longint latency_first = -1;
  int     latency_spread = 0;
  int     bursts = 0;

  always @(posedge clk) begin
    if (bench_reset) begin
      burst_tile <= tile_base;
      burst_pixel <= 0;
      if (disp_valid && reset_cycles > 1) fail("disp_valid during reset");
    end else if (disp_valid) begin
      if (burst_tile >= tiles) begin
        fail("burst with no tile");
      end else begin
        if (burst_pixel == 0) begin
          longint latency;
          latency = cycle - last_beat_cycle[burst_tile];
          if (latency_first < 0) latency_first = latency;
          if (latency != latency_first) begin
            fail($sformatf("tile %0d latency %0d, first tile %0d", burst_tile, latency, latency_first));
          end
          if (latency != EXPECTED_LATENCY) begin
            fail($sformatf("tile %0d latency %0d, expected %0d", burst_tile, latency, EXPECTED_LATENCY));
          end
          if (!expected_known[burst_tile]) fail($sformatf("tile %0d has no table copy", burst_tile));
        end
        if (disp_data !== expected[burst_tile][burst_pixel]) begin
          fail($sformatf("tile %0d pixel %0d: disparity %0d margin %0d, expected disparity %0d margin %0d",
                         burst_tile, burst_pixel, disp_data[6:0], disp_data[15:7],
                         expected[burst_tile][burst_pixel][6:0], expected[burst_tile][burst_pixel][15:7]));
        end
        if (case_checked && disp_data !== case_expected[burst_tile][burst_pixel]) begin
          fail($sformatf("tile %0d pixel %0d differs from the model's case", burst_tile, burst_pixel));
        end
        if (burst_pixel == 255) begin
          burst_tile <= burst_tile + 1;
          burst_pixel <= 0;
          bursts <= bursts + 1;
        end else begin
          burst_pixel <= burst_pixel + 1;
        end
      end
    end else if (burst_pixel != 0) begin
      fail($sformatf("burst of tile %0d broken at pixel %0d", burst_tile, burst_pixel));
    end
  end

  // Port checks
  // No two units may use one single-port memory in the same cycle, and the builder never meets the core.
  always @(posedge clk) begin
    if (!bench_reset) begin
      for (int b = 0; b < 2; b++) begin
        if (u_core.input_raw_we[b] && u_core.up_raw_ce[b]) fail($sformatf("raw cost buffer %0d: write meets read", b));
        if (u_core.up_result_ce[b] && u_core.down_result_ce[b]) fail($sformatf("upward result %0d: both passes", b));
        if (u_core.select_winner_ce[b] && u_core.output_winner_ce[b]) fail($sformatf("winner %0d: select meets output", b));
        if (u_core.up_order_ce[b] && u_core.down_order_ce[b]) fail($sformatf("tree order %0d: both passes", b));
        if (builder_ce[b] && core_order_ce[b]) fail($sformatf("tree order %0d: builder meets core", b));
        if (core_order_ce[b] && !tree_valid[b]) fail($sformatf("tree order %0d read while not valid", b));
      end
      if ($isunknown({cost_ready, disp_valid, tree_release, core_order_ce, core_busy, raw_cost_ce, raw_cost_we,
                      upward_result_ce, upward_result_we, upward_accum_ce, upward_accum_we, downward_cost_ce,
                      downward_cost_we, winner_ce, winner_we})) begin
        fail($sformatf("unknown control output: ready %b valid %b release %b order %b busy %b raw %b %b result %b %b accum %b %b cost %b %b winner %b %b",
                       cost_ready, disp_valid, tree_release, core_order_ce, core_busy, raw_cost_ce, raw_cost_we,
                       upward_result_ce, upward_result_we, upward_accum_ce, upward_accum_we, downward_cost_ce,
                       downward_cost_we, winner_ce, winner_we));
      end
    end
    if (reset_pin && cost_ready) fail("cost_ready high during reset");
    if (!bench_reset && disp_valid && !core_busy) fail("core_busy low during a burst");
  end

  // Arithmetic units alone
  // The weighted product is checked with the rounding input at 0 and at 1, which ECO A will set, and the adder's
  // clip net against the carry of the exact sum.
  logic [7:0]  check_similarity;
  logic [15:0] check_value;
  logic        check_round;
  logic [15:0] check_product;
  logic [15:0] check_a;
  logic [15:0] check_b;
  logic [15:0] check_sum;

  weighted_product u_check_product (
    .similarity (check_similarity),
    .value      (check_value),
    .round      (check_round),
    .product    (check_product)
  );

  saturating_adder u_check_adder (
    .a   (check_a),
    .b   (check_b),
    .sum (check_sum)
  );

  task automatic check_arithmetic();
    int checked;
    checked = 0;
    for (int similarity = 0; similarity < 256; similarity++) begin
      for (int step = 0; step < 2048; step++) begin
        int value;
        value = (step < 16) ? 65535 - step : (step < 32) ? step - 16 : $urandom_range(0, 65535);
        for (int round = 0; round < 2; round++) begin
          check_similarity = 8'(similarity);
          check_value = 16'(value);
          check_round = round[0];
          #0.001;
          if (int'(check_product) != (similarity * value + 128 * round) / 256) begin
            fail($sformatf("weighted product of %0d and %0d with rounding %0d gave %0d", similarity, value, round,
                           check_product));
          end
          checked++;
        end
      end
    end
    for (int k = 0; k < 200000; k++) begin
      int a;
      int b;
      a = (k % 4 == 0) ? 65535 - $urandom_range(0, 300) : $urandom_range(0, 65535);
      b = (k % 4 == 1) ? 65535 - $urandom_range(0, 300) : $urandom_range(0, 65535);
      check_a = 16'(a);
      check_b = 16'(b);
      #0.001;
      if (int'(check_sum) != ((a + b > 65535) ? 65535 : a + b) || u_check_adder.clip != (a + b > 65535)) begin
        fail($sformatf("saturating sum of %0d and %0d gave %0d, clip %b", a, b, check_sum, u_check_adder.clip));
      end
      checked++;
    end
    $display("test arithmetic seed %0d: %0d operand sets", seed, checked);
  endtask

  // Runs
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("tiles=%d", tiles)) tiles = 6;
    void'($urandom(seed));
    case_checked = 1'b0;
    initial_table = reset_table();
    stall_cycles = 0;
    gap_cycles = 0;
    for (int t = 0; t < MAX_TILES; t++) begin
      expected_known[t] = 1'b0;
      tree_ready_cycle[t] = 0;
    end

    case (test_name)
      "arithmetic": begin
        tiles = 0;
        check_arithmetic();
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
      end
      "case": begin
        if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/random";
        tiles = load_case(case_dir, $test$plusargs("alternate"));
        case_checked = 1'b1;
        for (int w = 0; w < 32; w++) begin
          initial_table[8 * w +: 8] = case_table[w];
        end
      end
      default: begin
        if (tiles > MAX_TILES) tiles = MAX_TILES;
        for (int t = 0; t < tiles; t++) begin
          int shape;
          int mode;
          shape = 0;
          mode = 0;
          case (test_name)
            "shapes": shape = t % 6;
            "ties": mode = 1;
            "extreme": mode = 2 + t % 2;
            "planes": mode = 4;
            default: shape = (t % 3 == 2) ? 4 : 0;
          endcase
          if (shape == 4) make_free_tree(t, 3);
          else if (shape == 5) make_free_tree(t, 6);
          else make_grid_tree(t, shape);
          make_costs(t, mode);
        end
      end
    endcase
    case (test_name)
      "gaps": gap_percent = 15;
      "late_tree": late_tree = 1;
      "table": table_changes = 1;
      "reset": reset_at_tile = 1;
      default: ;
    endcase
  end

  // Mid-traffic reset, then a fresh run of the remaining tiles
  initial begin
    wait (reset_at_tile >= 0);
    wait (drive_tile == reset_at_tile && drive_beat > 0);
    repeat ($urandom_range(10, 2000)) @(posedge clk);
    #0.3;
    tile_base = drive_tile + 1;
    if (tile_base + 2 > tiles) $fatal(1, "reset test needs more tiles");
    reset_pin = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3;
    reset_pin = 1'b0;
  end

  initial begin
    reset_pin = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3;
    reset_pin = 1'b0;
  end

  // End of run
  initial begin
    longint limit;
    #1;
    limit = longint'(tiles) * 8000 + 20000;
    while (cycle < limit && !(bursts > 0 && burst_tile == tiles)) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (burst_tile != tiles) fail($sformatf("only %0d of %0d tiles came out", burst_tile - tile_base, tiles - tile_base));
    if (core_busy) fail("core_busy high after the last burst");
    if (gap_percent == 0 && late_tree == 0 && stall_cycles > ((reset_at_tile >= 0) ? 2 : 1)) begin
      fail($sformatf("%0d stall cycles on a stream without gaps", stall_cycles));
    end
    if (table_changes != 0 && split_windows == 0) fail("no table change fell between the two copies of a tile");
    $display("test %s seed %0d: %0d tiles, latency %0d, %0d stall cycles, %0d gap cycles, %0d split windows",
             test_name, seed, tiles - tile_base, latency_first, stall_cycles, gap_cycles, split_windows);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
