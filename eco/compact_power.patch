--- a/rtl/edge_list_memory.sv
+++ b/rtl/edge_list_memory.sv
@@ -1,6 +1,8 @@
 // Edge list buffer, one word a pixel
 module edge_list_memory (
   input  logic         clk,
+  input  logic         gate_enable,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +10,18 @@
   output logic [31:0]  rdata
 );
 
+  // Clock only in cycles that access the macro
+  logic macro_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (gate_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/raw_cost_memory.sv
+++ b/rtl/raw_cost_memory.sv
@@ -1,6 +1,8 @@
 // Raw cost buffer, the sixteen costs of a pixel for one slice pair
 module raw_cost_memory (
   input  logic         clk,
+  input  logic         gate_enable,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +10,18 @@
   output logic [127:0] rdata
 );
 
+  // Clock only in cycles that access the macro
+  logic macro_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (gate_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/result_memory.sv
+++ b/rtl/result_memory.sv
@@ -1,6 +1,8 @@
 // Aggregated cost buffer, one 256-bit word a node
 module result_memory (
   input  logic         clk,
+  input  logic         gate_enable,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +10,18 @@
   output logic [255:0] rdata
 );
 
+  // Clock only in cycles that access the macro
+  logic macro_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (gate_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/tree_aggregator.sv
+++ b/rtl/tree_aggregator.sv
@@ -195,6 +195,7 @@
 
   // Tree builder
   logic [1:0]        edge_list_ce;
+  logic [1:0]        edge_list_gate_enable;
   logic [1:0]        edge_list_we;
   logic [1:0][7:0]   edge_list_addr;
   logic [1:0][31:0]  edge_list_wdata;
@@ -216,6 +217,7 @@
     .luma_ready              (luma_ready),
     .luma_data               (luma_data),
     .edge_list_ce            (edge_list_ce),
+    .edge_list_gate_enable   (edge_list_gate_enable),
     .edge_list_we            (edge_list_we),
     .edge_list_addr          (edge_list_addr),
     .edge_list_wdata         (edge_list_wdata),
@@ -327,124 +329,172 @@
     end
   end
 
+  // Memory clock gates
+  // Each macro's clock runs only in cycles that access it, and in reset. The enables are the units' registered
+  // chip enables, and the edge lists' that of the tree builder.
+  logic [1:0] order_gate_enable;
+  logic [1:0] raw_cost_gate_enable;
+  logic [1:0] upward_result_gate_enable;
+  logic [1:0] winner_gate_enable;
+  logic       upward_accum_gate_enable;
+  logic       downward_cost_gate_enable;
+  logic       union_find_read_gate_enable;
+  logic       union_find_write_gate_enable;
+
+  assign order_gate_enable = order_ce | {2{builder_reset}};
+  assign raw_cost_gate_enable = raw_cost_ce | {2{aggregation_reset}};
+  assign upward_result_gate_enable = upward_result_ce | {2{aggregation_reset}};
+  assign winner_gate_enable = winner_ce | {2{aggregation_reset}};
+  assign upward_accum_gate_enable = upward_accum_ce | aggregation_reset;
+  assign downward_cost_gate_enable = downward_cost_ce | aggregation_reset;
+  assign union_find_read_gate_enable = union_find_read_enable | builder_reset;
+  assign union_find_write_gate_enable = union_find_write_enable | builder_reset;
+
   // Memories
   edge_list_memory u_edge_list_0 (
-    .clk   (clk),
-    .ce    (edge_list_ce[0]),
-    .we    (edge_list_we[0]),
-    .addr  (edge_list_addr[0]),
-    .wdata (edge_list_wdata[0]),
-    .rdata (edge_list_rdata[0])
+    .clk         (clk),
+    .gate_enable (edge_list_gate_enable[0]),
+    .test_enable (scan_mode),
+    .ce          (edge_list_ce[0]),
+    .we          (edge_list_we[0]),
+    .addr        (edge_list_addr[0]),
+    .wdata       (edge_list_wdata[0]),
+    .rdata       (edge_list_rdata[0])
   );
 
   edge_list_memory u_edge_list_1 (
-    .clk   (clk),
-    .ce    (edge_list_ce[1]),
-    .we    (edge_list_we[1]),
-    .addr  (edge_list_addr[1]),
-    .wdata (edge_list_wdata[1]),
-    .rdata (edge_list_rdata[1])
+    .clk         (clk),
+    .gate_enable (edge_list_gate_enable[1]),
+    .test_enable (scan_mode),
+    .ce          (edge_list_ce[1]),
+    .we          (edge_list_we[1]),
+    .addr        (edge_list_addr[1]),
+    .wdata       (edge_list_wdata[1]),
+    .rdata       (edge_list_rdata[1])
   );
 
   union_find_memory u_union_find (
-    .clk          (clk),
-    .read_enable  (union_find_read_enable),
-    .read_addr    (union_find_read_addr),
-    .read_data    (union_find_read_data),
-    .write_enable (union_find_write_enable),
-    .write_addr   (union_find_write_addr),
-    .write_data   (union_find_write_data),
-    .write_mask   (union_find_write_mask)
+    .clk               (clk),
+    .test_enable       (scan_mode),
+    .read_gate_enable  (union_find_read_gate_enable),
+    .read_enable       (union_find_read_enable),
+    .read_addr         (union_find_read_addr),
+    .read_data         (union_find_read_data),
+    .write_gate_enable (union_find_write_gate_enable),
+    .write_enable      (union_find_write_enable),
+    .write_addr        (union_find_write_addr),
+    .write_data        (union_find_write_data),
+    .write_mask        (union_find_write_mask)
   );
 
   raw_cost_memory u_raw_cost_0 (
-    .clk   (clk),
-    .ce    (raw_cost_ce[0]),
-    .we    (raw_cost_we[0]),
-    .addr  (raw_cost_addr[0]),
-    .wdata (raw_cost_wdata[0]),
-    .rdata (raw_cost_rdata[0])
+    .clk         (clk),
+    .gate_enable (raw_cost_gate_enable[0]),
+    .test_enable (scan_mode),
+    .ce          (raw_cost_ce[0]),
+    .we          (raw_cost_we[0]),
+    .addr        (raw_cost_addr[0]),
+    .wdata       (raw_cost_wdata[0]),
+    .rdata       (raw_cost_rdata[0])
   );
 
   raw_cost_memory u_raw_cost_1 (
-    .clk   (clk),
-    .ce    (raw_cost_ce[1]),
-    .we    (raw_cost_we[1]),
-    .addr  (raw_cost_addr[1]),
-    .wdata (raw_cost_wdata[1]),
-    .rdata (raw_cost_rdata[1])
+    .clk         (clk),
+    .gate_enable (raw_cost_gate_enable[1]),
+    .test_enable (scan_mode),
+    .ce          (raw_cost_ce[1]),
+    .we          (raw_cost_we[1]),
+    .addr        (raw_cost_addr[1]),
+    .wdata       (raw_cost_wdata[1]),
+    .rdata       (raw_cost_rdata[1])
   );
 
   tree_order_memory u_tree_order_0 (
-    .clk   (clk),
-    .ce    (order_ce[0]),
-    .we    (order_we[0]),
-    .addr  (order_addr[0]),
-    .wdata (builder_order_wdata[0]),
-    .rdata (order_rdata[0])
+    .clk         (clk),
+    .gate_enable (order_gate_enable[0]),
+    .test_enable (scan_mode),
+    .ce          (order_ce[0]),
+    .we          (order_we[0]),
+    .addr        (order_addr[0]),
+    .wdata       (builder_order_wdata[0]),
+    .rdata       (order_rdata[0])
   );
 
   tree_order_memory u_tree_order_1 (
-    .clk   (clk),
-    .ce    (order_ce[1]),
-    .we    (order_we[1]),
-    .addr  (order_addr[1]),
-    .wdata (builder_order_wdata[1]),
-    .rdata (order_rdata[1])
+    .clk         (clk),
+    .gate_enable (order_gate_enable[1]),
+    .test_enable (scan_mode),
+    .ce          (order_ce[1]),
+    .we          (order_we[1]),
+    .addr        (order_addr[1]),
+    .wdata       (builder_order_wdata[1]),
+    .rdata       (order_rdata[1])
   );
 
   result_memory u_upward_accum (
-    .clk   (clk),
-    .ce    (upward_accum_ce),
-    .we    (upward_accum_we),
-    .addr  (upward_accum_addr),
-    .wdata (upward_accum_wdata),
-    .rdata (upward_accum_rdata)
+    .clk         (clk),
+    .gate_enable (upward_accum_gate_enable),
+    .test_enable (scan_mode),
+    .ce          (upward_accum_ce),
+    .we          (upward_accum_we),
+    .addr        (upward_accum_addr),
+    .wdata       (upward_accum_wdata),
+    .rdata       (upward_accum_rdata)
   );
 
   result_memory u_upward_result_0 (
-    .clk   (clk),
-    .ce    (upward_result_ce[0]),
-    .we    (upward_result_we[0]),
-    .addr  (upward_result_addr[0]),
-    .wdata (upward_result_wdata[0]),
-    .rdata (upward_result_rdata[0])
+    .clk         (clk),
+    .gate_enable (upward_result_gate_enable[0]),
+    .test_enable (scan_mode),
+    .ce          (upward_result_ce[0]),
+    .we          (upward_result_we[0]),
+    .addr        (upward_result_addr[0]),
+    .wdata       (upward_result_wdata[0]),
+    .rdata       (upward_result_rdata[0])
   );
 
   result_memory u_upward_result_1 (
-    .clk   (clk),
-    .ce    (upward_result_ce[1]),
-    .we    (upward_result_we[1]),
-    .addr  (upward_result_addr[1]),
-    .wdata (upward_result_wdata[1]),
-    .rdata (upward_result_rdata[1])
+    .clk         (clk),
+    .gate_enable (upward_result_gate_enable[1]),
+    .test_enable (scan_mode),
+    .ce          (upward_result_ce[1]),
+    .we          (upward_result_we[1]),
+    .addr        (upward_result_addr[1]),
+    .wdata       (upward_result_wdata[1]),
+    .rdata       (upward_result_rdata[1])
   );
 
   result_memory u_downward_cost (
-    .clk   (clk),
-    .ce    (downward_cost_ce),
-    .we    (downward_cost_we),
-    .addr  (downward_cost_addr),
-    .wdata (downward_cost_wdata),
-    .rdata (downward_cost_rdata)
+    .clk         (clk),
+    .gate_enable (downward_cost_gate_enable),
+    .test_enable (scan_mode),
+    .ce          (downward_cost_ce),
+    .we          (downward_cost_we),
+    .addr        (downward_cost_addr),
+    .wdata       (downward_cost_wdata),
+    .rdata       (downward_cost_rdata)
   );
 
   winner_memory u_winner_0 (
-    .clk   (clk),
-    .ce    (winner_ce[0]),
-    .we    (winner_we[0]),
-    .addr  (winner_addr[0]),
-    .wdata (winner_wdata[0]),
-    .rdata (winner_rdata[0])
+    .clk         (clk),
+    .gate_enable (winner_gate_enable[0]),
+    .test_enable (scan_mode),
+    .ce          (winner_ce[0]),
+    .we          (winner_we[0]),
+    .addr        (winner_addr[0]),
+    .wdata       (winner_wdata[0]),
+    .rdata       (winner_rdata[0])
   );
 
   winner_memory u_winner_1 (
-    .clk   (clk),
-    .ce    (winner_ce[1]),
-    .we    (winner_we[1]),
-    .addr  (winner_addr[1]),
-    .wdata (winner_wdata[1]),
-    .rdata (winner_rdata[1])
+    .clk         (clk),
+    .gate_enable (winner_gate_enable[1]),
+    .test_enable (scan_mode),
+    .ce          (winner_ce[1]),
+    .we          (winner_we[1]),
+    .addr        (winner_addr[1]),
+    .wdata       (winner_wdata[1]),
+    .rdata       (winner_rdata[1])
   );
 
 endmodule
--- a/rtl/tree_builder.sv
+++ b/rtl/tree_builder.sv
@@ -18,6 +18,7 @@
 
   // Edge list buffers
   output logic [1:0]       edge_list_ce,
+  output logic [1:0]       edge_list_gate_enable,
   output logic [1:0]       edge_list_we,
   output logic [1:0][7:0]  edge_list_addr,
   output logic [1:0][31:0] edge_list_wdata,
@@ -281,7 +282,8 @@
   // A buffer belongs to the luma input until its tile is complete, then to the bucket reader,
   // then to the walk, so at most one of them drives it in any cycle. The reader's address is
   // selected for the whole of Kruskal's algorithm rather than by its read enable, which comes
-  // late from the union-find's decision.
+  // late from the union-find's decision, and for the same reason the reader's clock gate opens for the
+  // whole of Kruskal's algorithm on its buffer.
   always_comb begin
     for (int buffer = 0; buffer < 2; buffer++) begin
       logic luma_access;
@@ -293,6 +295,7 @@
       reader_access = reader_read_enable & kruskal_buffer == 1'(buffer);
       walk_access = weight_read_enable & walk_buffer == 1'(buffer);
       edge_list_ce[buffer] = luma_access | reader_access | walk_access;
+      edge_list_gate_enable[buffer] = reset | luma_access | reader_owns | walk_access;
       edge_list_we[buffer] = luma_access;
       edge_list_addr[buffer] = luma_access ? luma_write_addr
                              : reader_owns ? reader_read_addr
--- a/rtl/tree_order_memory.sv
+++ b/rtl/tree_order_memory.sv
@@ -1,6 +1,8 @@
 // Tree order buffer, one entry a breadth-first position
 module tree_order_memory (
   input  logic         clk,
+  input  logic         gate_enable,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +10,18 @@
   output logic [31:0]  rdata
 );
 
+  // Clock only in cycles that access the macro
+  logic macro_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (gate_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/union_find_memory.sv
+++ b/rtl/union_find_memory.sv
@@ -1,21 +1,42 @@
 // Union-find register file, four nodes a word
 module union_find_memory (
   input  logic        clk,
+  input  logic        test_enable,
+  input  logic        read_gate_enable,
   input  logic        read_enable,
   input  logic [5:0]  read_addr,
   output logic [63:0] read_data,
+  input  logic        write_gate_enable,
   input  logic        write_enable,
   input  logic [5:0]  write_addr,
   input  logic [63:0] write_data,
   input  logic [63:0] write_mask
 );
 
+  // Each port's clock only in cycles that use it
+  logic read_clk;
+  logic write_clk;
+
+  clock_gate u_read_clock_gate (
+    .clk         (clk),
+    .enable      (read_gate_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
+  clock_gate u_write_clock_gate (
+    .clk         (clk),
+    .enable      (write_gate_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_addr),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_addr),
     .wdata_in  (write_data),
--- a/rtl/winner_memory.sv
+++ b/rtl/winner_memory.sv
@@ -1,6 +1,8 @@
 // Winner buffer, one word a pixel
 module winner_memory (
   input  logic         clk,
+  input  logic         gate_enable,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +10,18 @@
   output logic [63:0]  rdata
 );
 
+  // Clock only in cycles that access the macro
+  logic macro_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (gate_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
