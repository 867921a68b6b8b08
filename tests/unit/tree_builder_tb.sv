// Unit testbench of the tree builder against its own model of the algorithm
`timescale 1ns/1ps

module tree_builder_tb;

  localparam int WalkCycles = 512;
  localparam int TileCount = 400;

  // Cycles from the last luma beat to the finished tree, less the data-dependent part of
  // Kruskal's algorithm, with the builder idle at the beat.
  localparam int FixedCycles = 521;
  localparam int WorstCycles = 2558;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic reset_active_async = 1'b1;

  always #0.561 clk = !clk;

  logic             luma_valid = 1'b0;
  logic             luma_ready;
  logic [31:0]      luma_data = '0;
  logic [1:0]       edge_list_ce;
  logic [1:0]       edge_list_we;
  logic [1:0][7:0]  edge_list_addr;
  logic [1:0][31:0] edge_list_wdata;
  logic [1:0][31:0] edge_list_rdata;
  logic             union_find_read_enable;
  logic [5:0]       union_find_read_addr;
  logic [63:0]      union_find_read_data;
  logic             union_find_write_enable;
  logic [5:0]       union_find_write_addr;
  logic [63:0]      union_find_write_data;
  logic [63:0]      union_find_write_mask;
  logic [1:0]       builder_order_ce;
  logic [1:0]       builder_order_we;
  logic [1:0][7:0]  builder_order_addr;
  logic [1:0][31:0] builder_order_wdata;
  logic [1:0][31:0] order_rdata;
  logic [1:0]       tree_valid;
  logic [1:0]       tree_release = 2'b00;
  logic             tree_done;
  logic [11:0]      tree_cycles;

  tree_builder #(
    .WalkCycles (WalkCycles)
  ) dut (
    .clk                     (clk),
    .reset                   (reset),
    .reset_active_async      (reset_active_async),
    .test_enable             (1'b0),
    .luma_valid              (luma_valid),
    .luma_ready              (luma_ready),
    .luma_data               (luma_data),
    .edge_list_ce            (edge_list_ce),
    .edge_list_we            (edge_list_we),
    .edge_list_addr          (edge_list_addr),
    .edge_list_wdata         (edge_list_wdata),
    .edge_list_rdata         (edge_list_rdata),
    .union_find_read_enable  (union_find_read_enable),
    .union_find_read_addr    (union_find_read_addr),
    .union_find_read_data    (union_find_read_data),
    .union_find_write_enable (union_find_write_enable),
    .union_find_write_addr   (union_find_write_addr),
    .union_find_write_data   (union_find_write_data),
    .union_find_write_mask   (union_find_write_mask),
    .order_ce                (builder_order_ce),
    .order_we                (builder_order_we),
    .order_addr              (builder_order_addr),
    .order_wdata             (builder_order_wdata),
    .order_rdata             (order_rdata),
    .tree_valid              (tree_valid),
    .tree_release            (tree_release),
    .tree_done               (tree_done),
    .tree_cycles             (tree_cycles)
  );

  // Memories, with the tree order ports shared as in the top
  logic [1:0]      core_order_ce = 2'b00;
  logic [1:0][7:0] core_order_addr = '0;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_memory
    edge_list_memory u_edge_list (
      .clk   (clk),
      .ce    (edge_list_ce[buffer]),
      .we    (edge_list_we[buffer]),
      .addr  (edge_list_addr[buffer]),
      .wdata (edge_list_wdata[buffer]),
      .rdata (edge_list_rdata[buffer])
    );

    tree_order_memory u_tree_order (
      .clk   (clk),
      .ce    (builder_order_ce[buffer] | core_order_ce[buffer]),
      .we    (builder_order_ce[buffer] & builder_order_we[buffer]),
      .addr  (builder_order_ce[buffer] ? builder_order_addr[buffer] : core_order_addr[buffer]),
      .wdata (builder_order_wdata[buffer]),
      .rdata (order_rdata[buffer])
    );
  end

  union_find_memory u_union_find (
    .clk          (clk),
    .read_enable  (union_find_read_enable),
    .read_addr    (union_find_read_addr),
    .read_data    (union_find_read_data),
    .write_enable (union_find_write_enable),
    .write_addr   (union_find_write_addr),
    .write_data   (union_find_write_data),
    .write_mask   (union_find_write_mask)
  );

  // Model
  // Kruskal's algorithm over last-in first-out buckets, union by size, then the walk from pixel 0.
  // Besides the tree order entries it returns the data-dependent part of the builder's Kruskal
  // time: every edge taken costs one read if both pixels share a union-find word and two otherwise,
  // and every union but the last costs two root reads and one read for each relabeled member.
  typedef logic [7:0] tile_t [256];
  typedef logic [31:0] order_t [256];
  typedef bit edges_t [512];

  function automatic int weight_of(logic [7:0] first, logic [7:0] second);
    int difference;
    difference = first > second ? first - second : second - first;
    return difference > 31 ? 31 : difference;
  endfunction

  function automatic void model(input tile_t luma, output order_t order, output int cost,
                               output edges_t tree);
    int bucket_edges [32][$];
    int weight [512];
    int label [256];
    int size [256];
    int accepted;
    int queue [$];
    int parent [256];
    int place [256];
    int position;

    for (int edge_id = 0; edge_id < 512; edge_id++) begin
      tree[edge_id] = 1'b0;
    end
    for (int pixel = 0; pixel < 256; pixel++) begin
      if (pixel % 16 != 0) begin
        weight[2 * pixel] = weight_of(luma[pixel], luma[pixel - 1]);
        bucket_edges[weight[2 * pixel]].push_front(2 * pixel);
      end
      if (pixel >= 16) begin
        weight[2 * pixel + 1] = weight_of(luma[pixel], luma[pixel - 16]);
        bucket_edges[weight[2 * pixel + 1]].push_front(2 * pixel + 1);
      end
      label[pixel] = pixel;
      size[pixel] = 1;
    end

    cost = 0;
    accepted = 0;
    for (int bucket = 0; bucket < 32 && accepted < 255; bucket++) begin
      foreach (bucket_edges[bucket][index]) begin
        int edge_id;
        int node_b;
        int node_a;
        int root_a;
        int root_b;
        if (accepted == 255) begin
          break;
        end
        edge_id = bucket_edges[bucket][index];
        node_b = edge_id / 2;
        node_a = edge_id % 2 == 1 ? node_b - 16 : node_b - 1;
        cost += (edge_id % 2 == 0 && node_b % 4 != 0) ? 1 : 2;
        root_a = label[node_a];
        root_b = label[node_b];
        if (root_a != root_b) begin
          int smaller_root;
          int larger_root;
          tree[edge_id] = 1'b1;
          accepted++;
          smaller_root = size[root_b] <= size[root_a] ? root_b : root_a;
          larger_root = smaller_root == root_b ? root_a : root_b;
          if (accepted < 255) begin
            cost += 2 + size[smaller_root] - 1;
          end
          for (int pixel = 0; pixel < 256; pixel++) begin
            if (label[pixel] == smaller_root) begin
              label[pixel] = larger_root;
            end
          end
          size[larger_root] += size[smaller_root];
        end
      end
    end

    queue.push_back(0);
    parent[0] = 0;
    order[0] = 32'h0b000000;
    place[0] = 0;
    position = 1;
    while (queue.size() != 0) begin
      int node;
      int children [$];
      node = queue.pop_front();
      if (node >= 16 && tree[2 * node + 1] && !(node != 0 && parent[node] == node - 16)) begin
        children.push_back(node - 16);
      end
      if (node % 16 != 0 && tree[2 * node] && !(node != 0 && parent[node] == node - 1)) begin
        children.push_back(node - 1);
      end
      if (node % 16 != 15 && tree[2 * (node + 1)] && !(node != 0 && parent[node] == node + 1)) begin
        children.push_back(node + 1);
      end
      if (node < 240 && tree[2 * (node + 16) + 1] && !(node != 0 && parent[node] == node + 16)) begin
        children.push_back(node + 16);
      end
      if (children.size() != 0) begin
        order[place[node]][26] = 1'b1;
      end
      foreach (children[index]) begin
        int child;
        int edge_id;
        child = children[index];
        parent[child] = node;
        edge_id = child == node - 16 ? 2 * node + 1
                : child == node - 1 ? 2 * node
                : child == node + 1 ? 2 * child
                : 2 * child + 1;
        order[position] = {4'd0, 1'b0, 1'b0, index == children.size() - 1, index == 0, 3'd0,
                           5'(weight[edge_id]), 8'(node), 8'(child)};
        place[child] = position;
        queue.push_back(child);
        position++;
      end
    end
  endfunction

  // Tiles
  typedef enum int {
    KindRandom,
    KindSmooth,
    KindFewLevels,
    KindFlat,
    KindAllMaximum,
    KindAllEqual,
    KindCheckerboard,
    KindSnake,
    KindWorst
  } kind_t;

  function automatic tile_t make_tile(kind_t kind);
    tile_t luma;
    int value;
    int row_bits [4] = '{0, 2, 6, 14};
    int column_bits [4] = '{1, 4, 10, 22};
    for (int pixel = 0; pixel < 256; pixel++) begin
      int row;
      int column;
      row = pixel / 16;
      column = pixel % 16;
      case (kind)
        KindRandom: luma[pixel] = 8'($urandom);
        KindSmooth: begin
          if (pixel == 0) begin
            value = 128;
          end else if (column == 0) begin
            value = luma[pixel - 16];
          end else begin
            value = luma[pixel - 1];
          end
          value += $urandom_range(0, 24) - 12;
          luma[pixel] = value < 0 ? 8'd0 : value > 255 ? 8'd255 : 8'(value);
        end
        KindFewLevels: luma[pixel] = 8'(40 * $urandom_range(0, 2));
        KindFlat: luma[pixel] = 8'd77;
        KindAllMaximum: luma[pixel] = (row + column) % 2 == 0 ? 8'd0 : 8'd255;
        KindAllEqual: luma[pixel] = 8'(5 * (row + column));
        KindCheckerboard: luma[pixel] = (row + column) % 2 == 0 ? 8'd100 : 8'd107;
        KindSnake: luma[pixel] = 8'(16 * row + (row % 2 == 0 ? column : 15 - column));
        default: begin
          luma[pixel] = 8'd0;
          for (int bit_index = 0; bit_index < 4; bit_index++) begin
            if (row[bit_index]) begin
              luma[pixel] += 8'(row_bits[bit_index]);
            end
            if (column[bit_index]) begin
              luma[pixel] += 8'(column_bits[bit_index]);
            end
          end
          if (pixel == 255) begin
            luma[pixel] = 8'd255;
          end
        end
      endcase
    end
    return luma;
  endfunction

  tile_t  tiles [TileCount];
  order_t expected [TileCount];
  int     expected_cost [TileCount];
  edges_t expected_tree [TileCount];
  bit     idle_at_last_beat [TileCount];
  longint last_beat_cycle [TileCount];
  kind_t  tile_kind [TileCount];

  // Cycle count and checks
  longint cycle = 0;
  int     errors = 0;
  int     trees_checked = 0;
  int     largest_cost = 0;
  int     measured_worst = 0;
  int     walk_longest = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Luma source
  // Inputs change a little after the clock edge, so that the gated registers, whose clock the
  // simulator derives after the edge, sample them the same way as the free-running ones.
  int pacing = 0;
  bit abort = 1'b0;
  int run_first = 0;
  int trees_done = 0;
  int beats_taken = 0;
  int walks_started = 0;
  int walks_base = 0;

  task automatic send_tile(int tile);
    for (int beat = 0; beat < 64 && !abort; beat++) begin
      luma_valid = 1'b1;
      luma_data = {tiles[tile][4 * beat + 3], tiles[tile][4 * beat + 2],
                   tiles[tile][4 * beat + 1], tiles[tile][4 * beat]};
      do begin
        @(posedge clk);
      end while (!luma_ready && !abort);
      #0.1;
      luma_valid = 1'b0;
      luma_data = 32'hx;
      if (pacing == 1) begin
        repeat ($urandom_range(0, 6)) @(posedge clk);
        #0.1;
      end else if (pacing == 2) begin
        repeat (40) @(posedge clk);
        #0.1;
      end
    end
  endtask

  // Every eighth tile of a run starts with the builder idle, so its time is exact.
  task automatic drive(int first, int last);
    for (int tile = first; tile < last && !abort; tile++) begin
      idle_at_last_beat[tile] = tile - first < 8 || tile % 8 == 0;
      if (idle_at_last_beat[tile]) begin
        wait (abort || trees_done == tile - first && tree_valid[(tile - first) % 2] == 1'b0);
        repeat (3) @(posedge clk);
        #0.1;
      end
      pacing = tile - first < 8 ? 0 : $urandom_range(0, 2);
      send_tile(tile);
    end
  endtask

  // Core side: read each finished tree in order and release its buffer after a random delay.
  task automatic consume(int first, int last);
    for (int tile = first; tile < last && !abort; tile++) begin
      int buffer;
      buffer = (tile - first) % 2;
      while (!tree_valid[buffer] && !abort) begin
        @(posedge clk);
      end
      for (int entry = 0; entry < 256 && !abort; entry++) begin
        core_order_ce[buffer] = 1'b1;
        core_order_addr[buffer] = 8'(entry);
        @(posedge clk);
        #0.1;
        if (order_rdata[buffer] !== expected[tile][entry]) begin
          if (errors < 20) begin
            $display("tile %0d entry %0d: got %08h expected %08h", tile, entry,
                     order_rdata[buffer], expected[tile][entry]);
          end
          errors++;
        end
      end
      core_order_ce[buffer] = 1'b0;
      if (abort) begin
        break;
      end
      trees_checked++;
      repeat ($urandom_range(0, tile % 3 == 0 ? 3000 : 20)) @(posedge clk);
      #0.1;
      tree_release[buffer] = 1'b1;
      @(posedge clk);
      #0.1;
      tree_release[buffer] = 1'b0;
    end
  endtask

  // Reset of the minimum length, with the pin's reset ahead of the synchronized one
  task automatic apply_reset(int cycles);
    reset_active_async = 1'b1;
    #0.01;
    if (luma_ready !== 1'b0) begin
      $display("luma_ready still high with the reset asserted");
      errors++;
    end
    @(posedge clk);
    #0.1;
    reset = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      if (luma_ready !== 1'b0) begin
        $display("luma_ready high during the reset");
        errors++;
      end
    end
    reset_active_async = 1'b0;
    reset = 1'b0;
  endtask

  task automatic start_run(int first);
    run_first = first;
    trees_done = 0;
    beats_taken = 0;
    abort = 1'b0;
    walks_base = walks_started;
  endtask

  int reset_delay;

  initial begin
    for (int tile = 0; tile < TileCount; tile++) begin
      kind_t kind;
      case (tile)
        0: kind = KindWorst;
        1: kind = KindFlat;
        2: kind = KindAllMaximum;
        3: kind = KindAllEqual;
        4: kind = KindCheckerboard;
        5: kind = KindSnake;
        6: kind = KindWorst;
        201: kind = KindWorst;
        210: kind = KindWorst;
        default: kind = kind_t'($urandom_range(0, 2));
      endcase
      tile_kind[tile] = kind;
      tiles[tile] = make_tile(kind);
      model(tiles[tile], expected[tile], expected_cost[tile], expected_tree[tile]);
      if (expected_cost[tile] > largest_cost && kind != KindWorst) begin
        largest_cost = expected_cost[tile];
      end
    end

    repeat (20) @(posedge clk);
    #0.1;
    reset_active_async = 1'b0;
    reset = 1'b0;

    start_run(0);
    fork
      drive(0, 200);
      consume(0, 200);
    join

    // A core reset in mid-traffic drops every tile in flight.
    start_run(200);
    reset_delay = $urandom_range(3000, 7000);
    fork
      drive(200, 210);
      consume(200, 210);
      begin
        repeat (reset_delay) @(posedge clk);
        #0.1;
        abort = 1'b1;
      end
    join
    $display("core reset after %0d cycles, %0d trees of the run done", reset_delay, trees_done);
    luma_valid = 1'b0;
    tree_release = 2'b00;
    core_order_ce = 2'b00;
    apply_reset(16);
    repeat (2) @(posedge clk);
    #0.1;
    if (tree_valid !== 2'b00 || tree_done !== 1'b0 || luma_ready !== 1'b1) begin
      $display("after the reset: tree_valid %b, tree_done %b, luma_ready %b", tree_valid, tree_done,
               luma_ready);
      errors++;
    end

    start_run(210);
    fork
      drive(210, TileCount);
      consume(210, TileCount);
    join
    repeat (10) @(posedge clk);
    $display("trees %0d, errors %0d, largest random cost %0d, worst-case tile %0d cycles, longest walk %0d",
             trees_checked, errors, largest_cost, measured_worst, walk_longest);
    if (errors == 0 && walk_longest <= WalkCycles) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Tree timing
  // A tree counts from the edge that takes its last luma beat to the edge that raises its
  // tree_valid, which is the edge before tree_done is first seen.
  always @(posedge clk) begin
    if (!reset && luma_valid && luma_ready) begin
      if (beats_taken % 64 == 63) begin
        last_beat_cycle[run_first + beats_taken / 64] = cycle;
      end
      beats_taken <= beats_taken + 1;
    end
  end

  always @(posedge clk) begin
    if (!reset && tree_done) begin
      int tile;
      int measured;
      tile = run_first + trees_done;
      measured = int'(cycle - 1 - last_beat_cycle[tile]);
      if (measured != tree_cycles && measured <= 4095) begin
        $display("tile %0d: tree_cycles %0d, measured %0d", tile, tree_cycles, measured);
        errors++;
      end
      if (idle_at_last_beat[tile] && measured != FixedCycles + expected_cost[tile]) begin
        $display("tile %0d (%s): %0d cycles, expected %0d + %0d", tile, tile_kind[tile].name(),
                 measured, FixedCycles, expected_cost[tile]);
        errors++;
      end
      if (tile_kind[tile] == KindWorst) begin
        measured_worst = measured;
        if (measured != WorstCycles) begin
          $display("worst-case tile: %0d cycles, expected %0d", measured, WorstCycles);
          errors++;
        end
      end
      trees_done <= trees_done + 1;
    end
  end

  // The builder touches a tree order buffer only while the core holds no tree in it.
  always @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (!reset && builder_order_ce[buffer] && tree_valid[buffer]) begin
        $display("builder access to tree order buffer %0d while it holds a tree", buffer);
        errors++;
      end
    end
  end

  // Tree edge flags at the start of each walk

  always @(posedge clk) begin
    if (reset) begin
      walks_started <= 0;
    end else if (dut.walk_start) begin
      for (int pixel = 0; pixel < 256; pixel++) begin
        if (dut.left_flags[dut.walk_buffer][pixel] !== expected_tree[run_first + walks_started - walks_base][2 * pixel]
            || dut.up_flags[dut.walk_buffer][pixel] !== expected_tree[run_first + walks_started - walks_base][2 * pixel + 1]) begin
          if (errors < 20) begin
            $display("tile %0d pixel %0d: flags %b%b, expected %b%b", run_first + walks_started - walks_base, pixel,
                     dut.up_flags[dut.walk_buffer][pixel], dut.left_flags[dut.walk_buffer][pixel],
                     expected_tree[run_first + walks_started - walks_base][2 * pixel + 1], expected_tree[run_first + walks_started - walks_base][2 * pixel]);
          end
          errors++;
        end
      end
      walks_started <= walks_started + 1;
    end
  end

  // The walk must always finish its writes within its fixed time, and every cycle of it up to
  // the last append must append a child or fetch a position.
  int walk_cycle = 0;
  bit walk_written = 1'b0;

  always @(posedge clk) begin
    walk_written <= dut.u_breadth_first_walk.written;
    if (!reset && dut.u_breadth_first_walk.busy) begin
      walk_cycle <= walk_cycle + 1;
      if (dut.u_breadth_first_walk.written && !walk_written && walk_cycle + 1 > walk_longest) begin
        walk_longest <= walk_cycle + 1;
      end
      if (walk_cycle > 0 && dut.u_breadth_first_walk.tail != 9'd256
          && !dut.u_breadth_first_walk.emit && !dut.u_breadth_first_walk.fetch) begin
        $display("walk cycle %0d without progress", walk_cycle);
        errors++;
      end
    end else begin
      walk_cycle <= 0;
    end
  end

  initial begin
    #(1.122 * 4000 * TileCount);
    $display("BENCH FAIL: watchdog, %0d trees checked", trees_checked);
    $finish;
  end

endmodule
