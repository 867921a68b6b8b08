// Tree-filter stereo cost aggregation engine. The tree builder turns each tile's luma into a
// breadth-first spanning tree, and the aggregation core filters the tile's costs over that tree and
// sends the winning disparities. The top holds the reset synchronizers and the reset pipeline, the
// APB registers with their crossings, and the thirteen memories, and it shares each tree order
// buffer between the builder, which writes it, and the core, which reads it.
module tree_aggregator (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Cost stream
  input  logic        cost_valid,
  output logic        cost_ready,
  input  logic [63:0] cost_data,

  // Luma stream
  input  logic        luma_valid,
  output logic        luma_ready,
  input  logic [31:0] luma_data,

  // Disparity stream
  output logic        disp_valid,
  output logic [15:0] disp_data,

  // APB3
  input  logic        pclk,
  input  logic        presetn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // Core reset
  // The synchronized reset reaches the units through one register each,
  // which keeps its fan-out within a cycle. The ready outputs take the
  // synchronizer's output itself and the crossings its output without the
  // scan bypass, both of which assert with the pin, because the units see
  // the reset a few edges later. The raw pin reaches nothing but the
  // synchronizer.
  logic core_reset;
  logic core_reset_unbypassed;
  logic reset_active_async;
  logic builder_reset;
  logic aggregation_reset;
  logic crossing_reset;

  reset_sync u_core_reset_sync (
    .clk              (clk),
    .reset_n          (rst_n),
    .scan_mode        (scan_mode),
    .reset            (core_reset),
    .reset_unbypassed (core_reset_unbypassed)
  );

  assign reset_active_async = core_reset;

  always_ff @(posedge clk) begin
    builder_reset <= core_reset;
    aggregation_reset <= core_reset;
    crossing_reset <= core_reset;
  end

  // APB reset
  // As on the core side, the synchronized reset reaches the registers
  // through one more register, so that the synchronizer's second stage
  // feeds a single flip-flop.
  logic apb_reset_sync;
  logic apb_reset_unbypassed;
  logic apb_reset;
  logic apb_reset_active_async;

  reset_sync u_apb_reset_sync (
    .clk              (pclk),
    .reset_n          (presetn),
    .scan_mode        (scan_mode),
    .reset            (apb_reset_sync),
    .reset_unbypassed (apb_reset_unbypassed)
  );

  always_ff @(posedge pclk) begin
    apb_reset <= apb_reset_sync;
  end

  assign apb_reset_active_async = apb_reset_sync;

  // Registers and crossings
  logic         commit_start;
  logic         commit_busy;
  logic [255:0] held_table;
  logic [255:0] pending_table;
  logic         core_busy;
  logic         core_busy_sync;
  logic         tree_done;
  logic [11:0]  tree_cycles;
  logic [31:0]  tree_cycles_register;

  apb_registers u_apb_registers (
    .pclk               (pclk),
    .reset              (apb_reset),
    .reset_active_async (apb_reset_active_async),
    .apb_paddr          (apb_paddr[11:2]),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .commit_start       (commit_start),
    .commit_busy        (commit_busy),
    .held_table         (held_table),
    .core_busy          (core_busy_sync),
    .tree_cycles        (tree_cycles_register)
  );

  table_crossing u_table_crossing (
    .pclk             (pclk),
    .apb_reset        (apb_reset),
    .apb_reset_async  (apb_reset_unbypassed),
    .commit_start     (commit_start),
    .commit_busy      (commit_busy),
    .held_table       (held_table),
    .clk              (clk),
    .core_reset       (crossing_reset),
    .core_reset_async (core_reset_unbypassed),
    .pending_table    (pending_table)
  );

  status_crossing u_status_crossing (
    .clk                  (clk),
    .core_reset           (crossing_reset),
    .apb_reset_async      (apb_reset_unbypassed),
    .core_busy            (core_busy),
    .tree_done            (tree_done),
    .tree_cycles          (tree_cycles),
    .pclk                 (pclk),
    .apb_reset            (apb_reset),
    .core_busy_sync       (core_busy_sync),
    .tree_cycles_register (tree_cycles_register)
  );

  // Tree order buffers
  logic [1:0]        tree_valid;
  logic [1:0]        tree_release;
  logic [1:0]        builder_order_ce;
  logic [1:0]        builder_order_we;
  logic [1:0][7:0]   builder_order_addr;
  logic [1:0][31:0]  builder_order_wdata;
  logic [1:0]        core_order_ce;
  logic [1:0][7:0]   core_order_addr;
  logic [1:0][31:0]  order_rdata;

  // Tree builder
  logic [1:0]        edge_list_ce;
  logic [1:0]        edge_list_we;
  logic [1:0][7:0]   edge_list_addr;
  logic [1:0][31:0]  edge_list_wdata;
  logic [1:0][31:0]  edge_list_rdata;
  logic              union_find_read_enable;
  logic [5:0]        union_find_read_addr;
  logic [63:0]       union_find_read_data;
  logic              union_find_write_enable;
  logic [5:0]        union_find_write_addr;
  logic [63:0]       union_find_write_data;
  logic [63:0]       union_find_write_mask;

  tree_builder u_tree_builder (
    .clk                     (clk),
    .reset                   (builder_reset),
    .reset_active_async      (reset_active_async),
    .test_enable             (scan_mode),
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

  // Aggregation core
  logic [1:0]        raw_cost_ce;
  logic [1:0]        raw_cost_we;
  logic [1:0][7:0]   raw_cost_addr;
  logic [1:0][127:0] raw_cost_wdata;
  logic [1:0][127:0] raw_cost_rdata;
  logic [1:0]        upward_result_ce;
  logic [1:0]        upward_result_we;
  logic [1:0][7:0]   upward_result_addr;
  logic [1:0][255:0] upward_result_wdata;
  logic [1:0][255:0] upward_result_rdata;
  logic              upward_accum_ce;
  logic              upward_accum_we;
  logic [7:0]        upward_accum_addr;
  logic [255:0]      upward_accum_wdata;
  logic [255:0]      upward_accum_rdata;
  logic              downward_cost_ce;
  logic              downward_cost_we;
  logic [7:0]        downward_cost_addr;
  logic [255:0]      downward_cost_wdata;
  logic [255:0]      downward_cost_rdata;
  logic [1:0]        winner_ce;
  logic [1:0]        winner_we;
  logic [1:0][7:0]   winner_addr;
  logic [1:0][63:0]  winner_wdata;
  logic [1:0][63:0]  winner_rdata;

  aggregation_core u_aggregation_core (
    .clk                 (clk),
    .reset               (aggregation_reset),
    .reset_active_async  (reset_active_async),
    .test_enable         (scan_mode),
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

  // Tree order port sharing
  // The builder writes a buffer only while the core holds no tree in it,
  // so the two never enable the same buffer in one cycle.
  logic [1:0]      order_ce;
  logic [1:0]      order_we;
  logic [1:0][7:0] order_addr;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      order_ce[buffer] = builder_order_ce[buffer] | core_order_ce[buffer];
      order_we[buffer] = builder_order_ce[buffer] & builder_order_we[buffer];
      order_addr[buffer] = builder_order_ce[buffer] ? builder_order_addr[buffer] : core_order_addr[buffer];
    end
  end

  // Memories
  edge_list_memory u_edge_list_0 (
    .clk   (clk),
    .ce    (edge_list_ce[0]),
    .we    (edge_list_we[0]),
    .addr  (edge_list_addr[0]),
    .wdata (edge_list_wdata[0]),
    .rdata (edge_list_rdata[0])
  );

  edge_list_memory u_edge_list_1 (
    .clk   (clk),
    .ce    (edge_list_ce[1]),
    .we    (edge_list_we[1]),
    .addr  (edge_list_addr[1]),
    .wdata (edge_list_wdata[1]),
    .rdata (edge_list_rdata[1])
  );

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

  raw_cost_memory u_raw_cost_0 (
    .clk   (clk),
    .ce    (raw_cost_ce[0]),
    .we    (raw_cost_we[0]),
    .addr  (raw_cost_addr[0]),
    .wdata (raw_cost_wdata[0]),
    .rdata (raw_cost_rdata[0])
  );

  raw_cost_memory u_raw_cost_1 (
    .clk   (clk),
    .ce    (raw_cost_ce[1]),
    .we    (raw_cost_we[1]),
    .addr  (raw_cost_addr[1]),
    .wdata (raw_cost_wdata[1]),
    .rdata (raw_cost_rdata[1])
  );

  tree_order_memory u_tree_order_0 (
    .clk   (clk),
    .ce    (order_ce[0]),
    .we    (order_we[0]),
    .addr  (order_addr[0]),
    .wdata (builder_order_wdata[0]),
    .rdata (order_rdata[0])
  );

  tree_order_memory u_tree_order_1 (
    .clk   (clk),
    .ce    (order_ce[1]),
    .we    (order_we[1]),
    .addr  (order_addr[1]),
    .wdata (builder_order_wdata[1]),
    .rdata (order_rdata[1])
  );

  result_memory u_upward_accum (
    .clk   (clk),
    .ce    (upward_accum_ce),
    .we    (upward_accum_we),
    .addr  (upward_accum_addr),
    .wdata (upward_accum_wdata),
    .rdata (upward_accum_rdata)
  );

  result_memory u_upward_result_0 (
    .clk   (clk),
    .ce    (upward_result_ce[0]),
    .we    (upward_result_we[0]),
    .addr  (upward_result_addr[0]),
    .wdata (upward_result_wdata[0]),
    .rdata (upward_result_rdata[0])
  );

  result_memory u_upward_result_1 (
    .clk   (clk),
    .ce    (upward_result_ce[1]),
    .we    (upward_result_we[1]),
    .addr  (upward_result_addr[1]),
    .wdata (upward_result_wdata[1]),
    .rdata (upward_result_rdata[1])
  );

  result_memory u_downward_cost (
    .clk   (clk),
    .ce    (downward_cost_ce),
    .we    (downward_cost_we),
    .addr  (downward_cost_addr),
    .wdata (downward_cost_wdata),
    .rdata (downward_cost_rdata)
  );

  winner_memory u_winner_0 (
    .clk   (clk),
    .ce    (winner_ce[0]),
    .we    (winner_we[0]),
    .addr  (winner_addr[0]),
    .wdata (winner_wdata[0]),
    .rdata (winner_rdata[0])
  );

  winner_memory u_winner_1 (
    .clk   (clk),
    .ce    (winner_ce[1]),
    .we    (winner_we[1]),
    .addr  (winner_addr[1]),
    .wdata (winner_wdata[1]),
    .rdata (winner_rdata[1])
  );

endmodule
