// Tree builder: takes a tile's luma, builds its minimum spanning tree with Kruskal's algorithm over
// bucketed edge weights and union-find, and writes the tree in breadth-first order into a tree
// order buffer for the aggregation core. Tiles alternate between two edge list buffers, two copies
// of the tree edge flags and two tree order buffers by a running toggle, so the walk of one tile
// overlaps Kruskal's algorithm on the next while the luma of the tile after is taken in.
module tree_builder #(
  parameter int WalkCycles = 512
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_active_async,
  input  logic             test_enable,

  // Luma stream
  input  logic             luma_valid,
  output logic             luma_ready,
  input  logic [31:0]      luma_data,

  // Edge list buffers
  output logic [1:0]       edge_list_ce,
  output logic [1:0]       edge_list_we,
  output logic [1:0][7:0]  edge_list_addr,
  output logic [1:0][31:0] edge_list_wdata,
  input  logic [1:0][31:0] edge_list_rdata,

  // Union-find memory
  output logic             union_find_read_enable,
  output logic [5:0]       union_find_read_addr,
  input  logic [63:0]      union_find_read_data,
  output logic             union_find_write_enable,
  output logic [5:0]       union_find_write_addr,
  output logic [63:0]      union_find_write_data,
  output logic [63:0]      union_find_write_mask,

  // Tree order buffers
  output logic [1:0]       order_ce,
  output logic [1:0]       order_we,
  output logic [1:0][7:0]  order_addr,
  output logic [1:0][31:0] order_wdata,
  input  logic [1:0][31:0] order_rdata,

  // Core interface
  output logic [1:0]       tree_valid,
  input  logic [1:0]       tree_release,
  output logic             tree_done,
  output logic [11:0]      tree_cycles
);

  // Clock gate
  // The gate is open while any tile is held, and for the edge after a pulse or a release, so
  // that no gated register is left holding a value that the next edge would change.
  logic gated_clk;
  logic gate_enable;
  logic luma_busy;
  logic [1:0] owned;
  logic union_find_busy;
  logic walk_busy;

  assign gate_enable = reset | luma_busy | owned[0] | owned[1] | union_find_busy | walk_busy
                     | tree_done | tree_release[0] | tree_release[1];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Luma input
  logic                  luma_write_enable;
  logic                  luma_write_buffer;
  logic [7:0]            luma_write_addr;
  logic [31:0]           luma_write_data;
  logic                  last_beat;
  logic                  last_beat_buffer;
  logic                  tile_done;
  logic                  tile_buffer;
  logic [1:0][31:0][8:0] bucket_heads;

  luma_input u_luma_input (
    .clk                (clk),
    .gated_clk          (gated_clk),
    .reset              (reset),
    .reset_active_async (reset_active_async),
    .luma_valid         (luma_valid),
    .luma_ready         (luma_ready),
    .luma_data          (luma_data),
    .buffer_free        (~owned),
    .write_enable       (luma_write_enable),
    .write_buffer       (luma_write_buffer),
    .write_addr         (luma_write_addr),
    .write_data         (luma_write_data),
    .busy               (luma_busy),
    .last_beat          (last_beat),
    .last_beat_buffer   (last_beat_buffer),
    .tile_done          (tile_done),
    .tile_buffer        (tile_buffer),
    .bucket_heads       (bucket_heads)
  );

  // Tile sequencing
  logic       kruskal_buffer;
  logic       kruskal_active;
  logic [1:0] solved;
  logic       walk_buffer;
  logic       kruskal_start;
  logic       kruskal_done;
  logic       union_find_ready;
  logic       walk_start;
  logic       walk_finished;
  logic [1:0][11:0] tile_cycles;

  assign kruskal_start = owned[kruskal_buffer] & !solved[kruskal_buffer] & !kruskal_active
                       & union_find_ready;
  assign walk_start = solved[walk_buffer] & !walk_busy & !tree_valid[walk_buffer];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      owned <= 2'b00;
      solved <= 2'b00;
      kruskal_buffer <= 1'b0;
      kruskal_active <= 1'b0;
      walk_buffer <= 1'b0;
      tree_valid <= 2'b00;
      tree_done <= 1'b0;
      tree_cycles <= 12'd0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (tile_done && tile_buffer == 1'(buffer)) begin
          owned[buffer] <= 1'b1;
        end else if (walk_finished && walk_buffer == 1'(buffer)) begin
          owned[buffer] <= 1'b0;
        end
        if (kruskal_done && kruskal_buffer == 1'(buffer)) begin
          solved[buffer] <= 1'b1;
        end else if (walk_finished && walk_buffer == 1'(buffer)) begin
          solved[buffer] <= 1'b0;
        end
        if (walk_finished && walk_buffer == 1'(buffer)) begin
          tree_valid[buffer] <= 1'b1;
        end else if (tree_release[buffer]) begin
          tree_valid[buffer] <= 1'b0;
        end
      end
      if (kruskal_start) begin
        kruskal_active <= 1'b1;
      end else if (kruskal_done) begin
        kruskal_active <= 1'b0;
        kruskal_buffer <= !kruskal_buffer;
      end
      tree_done <= walk_finished;
      if (walk_finished) begin
        walk_buffer <= !walk_buffer;
        tree_cycles <= tile_cycles[walk_buffer] == 12'hfff ? 12'hfff : tile_cycles[walk_buffer] + 12'd1;
      end
    end
  end

  // Cycles from each tile's last luma beat
  always_ff @(posedge gated_clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (last_beat && last_beat_buffer == 1'(buffer)) begin
        tile_cycles[buffer] <= 12'd1;
      end else if (tile_cycles[buffer] != 12'hfff) begin
        tile_cycles[buffer] <= tile_cycles[buffer] + 12'd1;
      end
    end
  end

  // Bucket reader
  logic       reader_read_enable;
  logic [7:0] reader_read_addr;
  logic       edge_valid;
  logic [7:0] edge_pixel;
  logic       edge_direction;
  logic       edge_pop;

  bucket_reader u_bucket_reader (
    .clk            (gated_clk),
    .reset          (reset),
    .start          (kruskal_start),
    .stop           (kruskal_done),
    .bucket_heads   (bucket_heads[kruskal_buffer]),
    .read_enable    (reader_read_enable),
    .read_addr      (reader_read_addr),
    .read_data      (edge_list_rdata[kruskal_buffer]),
    .edge_valid     (edge_valid),
    .edge_pixel     (edge_pixel),
    .edge_direction (edge_direction),
    .edge_pop       (edge_pop)
  );

  // Union-find
  logic       flag_set;
  logic [8:0] flag_edge;

  union_find_unit u_union_find_unit (
    .clk            (gated_clk),
    .reset          (reset),
    .start          (kruskal_start),
    .ready          (union_find_ready),
    .busy           (union_find_busy),
    .done           (kruskal_done),
    .edge_valid     (edge_valid),
    .edge_pixel     (edge_pixel),
    .edge_direction (edge_direction),
    .edge_pop       (edge_pop),
    .flag_set       (flag_set),
    .flag_edge      (flag_edge),
    .read_enable    (union_find_read_enable),
    .read_addr      (union_find_read_addr),
    .read_data      (union_find_read_data),
    .write_enable   (union_find_write_enable),
    .write_addr     (union_find_write_addr),
    .write_data     (union_find_write_data),
    .write_mask     (union_find_write_mask)
  );

  // Tree edge flags, one copy for each tile in flight
  // Pixels in column 0 have no left edge and pixels in row 0 no upper edge, so those flags are
  // constants rather than registers.
  logic [1:0][255:0] left_flags;
  logic [1:0][255:0] up_flags;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    for (genvar pixel = 0; pixel < 256; pixel++) begin : g_pixel
      if (pixel % 16 != 0) begin : g_left
        always_ff @(posedge gated_clk) begin
          if (kruskal_start && kruskal_buffer == 1'(copy)) begin
            left_flags[copy][pixel] <= 1'b0;
          end else if (flag_set && kruskal_buffer == 1'(copy) && flag_edge == 9'(2 * pixel)) begin
            left_flags[copy][pixel] <= 1'b1;
          end
        end
      end else begin : g_no_left
        assign left_flags[copy][pixel] = 1'b0;
      end
      if (pixel >= 16) begin : g_up
        always_ff @(posedge gated_clk) begin
          if (kruskal_start && kruskal_buffer == 1'(copy)) begin
            up_flags[copy][pixel] <= 1'b0;
          end else if (flag_set && kruskal_buffer == 1'(copy) && flag_edge == 9'(2 * pixel + 1)) begin
            up_flags[copy][pixel] <= 1'b1;
          end
        end
      end else begin : g_no_up
        assign up_flags[copy][pixel] = 1'b0;
      end
    end
  end

  // Breadth-first walk
  logic       weight_read_enable;
  logic [7:0] weight_read_addr;
  logic       walk_order_ce;
  logic       walk_order_we;
  logic [7:0] walk_order_addr;
  logic [31:0] walk_order_wdata;

  breadth_first_walk #(
    .WalkCycles (WalkCycles)
  ) u_breadth_first_walk (
    .clk                (gated_clk),
    .reset              (reset),
    .start              (walk_start),
    .left_flags         (left_flags[walk_buffer]),
    .up_flags           (up_flags[walk_buffer]),
    .busy               (walk_busy),
    .finished           (walk_finished),
    .weight_read_enable (weight_read_enable),
    .weight_read_addr   (weight_read_addr),
    .weight_read_data   (edge_list_rdata[walk_buffer]),
    .order_ce           (walk_order_ce),
    .order_we           (walk_order_we),
    .order_addr         (walk_order_addr),
    .order_wdata        (walk_order_wdata),
    .order_rdata        (order_rdata[walk_buffer])
  );

  // Memory ports
  // A buffer belongs to the luma input until its tile is complete, then to the bucket reader,
  // then to the walk, so at most one of them drives it in any cycle. The reader's address is
  // selected for the whole of Kruskal's algorithm rather than by its read enable, which comes
  // late from the union-find's decision.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      logic luma_access;
      logic reader_owns;
      logic reader_access;
      logic walk_access;
      luma_access = luma_write_enable & luma_write_buffer == 1'(buffer);
      reader_owns = kruskal_active & kruskal_buffer == 1'(buffer);
      reader_access = reader_read_enable & kruskal_buffer == 1'(buffer);
      walk_access = weight_read_enable & walk_buffer == 1'(buffer);
      edge_list_ce[buffer] = luma_access | reader_access | walk_access;
      edge_list_we[buffer] = luma_access;
      edge_list_addr[buffer] = luma_access ? luma_write_addr
                             : reader_owns ? reader_read_addr
                             : weight_read_addr;
      edge_list_wdata[buffer] = luma_write_data;
      order_ce[buffer] = walk_order_ce & walk_buffer == 1'(buffer);
      order_we[buffer] = walk_order_we & walk_buffer == 1'(buffer);
      order_addr[buffer] = walk_order_addr;
      order_wdata[buffer] = walk_order_wdata;
    end
  end

endmodule
