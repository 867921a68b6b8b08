--- a/design.json
+++ b/design.json
@@ -13,6 +13,7 @@
     "rtl/apb_registers.sv",
     "rtl/table_crossing.sv",
     "rtl/status_crossing.sv",
+    "rtl/saturation_status.sv",
     "rtl/luma_input.sv",
     "rtl/bucket_reader.sv",
     "rtl/union_find_unit.sv",
--- a/rtl/aggregation_core.sv
+++ b/rtl/aggregation_core.sv
@@ -28,6 +28,8 @@
   // Table and status
   input  logic [255:0]         pending_table,
   output logic                 core_busy,
+  output logic                 upward_clip,
+  output logic                 downward_clip,
 
   // Raw cost buffers
   output logic [1:0]           raw_cost_ce,
@@ -174,6 +176,7 @@
     .down_first_pair   (down_first_pair),
     .down_last_pair    (down_last_pair),
     .table_copy        (upward_table),
+    .saturation_clip   (upward_clip),
     .active            (up_active)
   );
 
@@ -222,6 +225,7 @@
     .node_pair_index   (node_pair_index),
     .node_first_pair   (node_first_pair),
     .node_last         (node_last),
+    .saturation_clip   (downward_clip),
     .active            (down_active)
   );
 
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -25,7 +25,9 @@
 
   // Status from the core
   input  logic         core_busy,
-  input  logic [31:0]  tree_cycles
+  input  logic [31:0]  tree_cycles,
+  input  logic         saturation,
+  output logic         saturation_clear
 );
 
   localparam logic [31:0] IDENTITY = 32'h5441_0100;
@@ -57,8 +59,8 @@
   assign table_index = word[2:0];
 
   // Errors
-  // A write to STATUS that sets the reserved SATURATION bit is ignored
-  // without an error, so that its later write-one-to-clear stays legal.
+  // SATURATION is the only writable bit of STATUS, so a write to STATUS
+  // without it is an error.
   logic mapped;
   logic write_error;
   logic error;
@@ -71,7 +73,7 @@
   logic [31:0] status;
   logic [31:0] read_data;
 
-  assign status = {30'd0, core_busy, commit_busy};
+  assign status = {23'd0, saturation, 6'd0, core_busy, commit_busy};
 
   always_comb begin
     read_data = 32'd0;
@@ -143,6 +145,9 @@
     end
   end
 
+  // Saturation clear, by writing 1 to SATURATION
+  assign saturation_clear = write_complete & select_status & apb_pwdata[8];
+
   // Commit
   // The held copy carries no reset: it only changes while the crossing is
   // idle, and the core may still be copying it when an APB reset arrives.
--- a/rtl/downward_lane.sv
+++ b/rtl/downward_lane.sv
@@ -21,7 +21,10 @@
   input  logic [7:0]  similarity,
 
   output logic [15:0] downward_cost,
-  output logic [15:0] downward_cost_delayed
+  output logic [15:0] downward_cost_delayed,
+
+  // Saturation of the cost adder in stage X
+  output logic        cost_clip
 );
 
   logic [15:0] share_x;
@@ -68,9 +71,10 @@
   logic [15:0] remainder;
 
   saturating_adder u_cost_adder (
-    .a   (upward_3),
-    .b   (product_y),
-    .sum (previous_cost)
+    .a    (upward_3),
+    .b    (product_y),
+    .sum  (previous_cost),
+    .clip (cost_clip)
   );
 
   assign parent_cost = bypass_parent ? previous_cost : parent_operand;
--- a/rtl/downward_pass.sv
+++ b/rtl/downward_pass.sv
@@ -46,6 +46,9 @@
   output logic                  node_first_pair,
   output logic                  node_last,
 
+  // A clip on a cost that belongs to a node
+  output logic                  saturation_clip,
+
   output logic                  active
 );
 
@@ -323,6 +326,7 @@
   // Lanes
   logic [LANES-1:0][15:0] lane_cost;
   logic [LANES-1:0][15:0] lane_cost_delayed;
+  logic [LANES-1:0]       lane_cost_clip;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     downward_lane u_lane (
@@ -337,10 +341,16 @@
       .root                  (loop_root[lane]),
       .similarity            (loop_similarity[lane]),
       .downward_cost         (lane_cost[lane]),
-      .downward_cost_delayed (lane_cost_delayed[lane])
+      .downward_cost_delayed (lane_cost_delayed[lane]),
+      .cost_clip             (lane_cost_clip[lane])
     );
   end
 
+  // Saturation
+  // The cost adder finishes a node in stages 8 and 9. In the first node's slot it adds what the lane held before
+  // the pass, which can clip after a core reset, so a clip counts only while one of those stages holds a node.
+  assign saturation_clip = (stage_valid[8] || stage_valid[9]) && (|lane_cost_clip);
+
   // Stage 10: cost write data, slice B just out of stage X and slice A one cycle older
   assign cost_wdata = {128'(lane_cost), 128'(lane_cost_delayed)};
 
--- a/rtl/saturating_adder.sv
+++ b/rtl/saturating_adder.sv
@@ -1,12 +1,12 @@
-// Unsigned 16-bit add that saturates at 65,535; the carry out is kept as the net clip
+// Unsigned 16-bit add that saturates at 65,535; the carry out leaves as clip
 module saturating_adder (
   input  logic [15:0] a,
   input  logic [15:0] b,
-  output logic [15:0] sum
+  output logic [15:0] sum,
+  output logic        clip
 );
 
   logic [15:0] raw_sum;
-  (* keep *) logic clip;
 
   assign {clip, raw_sum} = {1'b0, a} + {1'b0, b};
   assign sum = raw_sum | {16{clip}};
--- /dev/null
+++ b/rtl/saturation_status.sv
@@ -0,0 +1,93 @@
+// Sticky saturation status. A qualified clip of either pass sets that pass's held flag in the clk domain, and the
+// flags cross to pclk, where they set the sticky SATURATION bit. Writing 1 to the bit clears it at once and clears
+// the flags through a four-phase handshake with the core. Flags seen while the handshake runs may be older than the
+// write, so they cannot set the bit until the handshake has finished.
+module saturation_status (
+  // Core side
+  input  logic clk,
+  input  logic core_reset,
+  input  logic upward_clip,
+  input  logic downward_clip,
+
+  // APB side
+  input  logic pclk,
+  input  logic apb_reset,
+  input  logic clear,
+  output logic saturation
+);
+
+  logic upward_flag;
+  logic downward_flag;
+  logic clear_request;
+  logic clear_request_delayed;
+  logic clear_sync;
+  logic clear_acknowledge;
+  logic clear_pending;
+  logic upward_flag_sync;
+  logic downward_flag_sync;
+
+  // Held flags
+  // A clip in a cycle in which the clear is seen still sets its flag.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      upward_flag <= 1'b0;
+      downward_flag <= 1'b0;
+    end else begin
+      upward_flag <= upward_clip | (upward_flag & !clear_sync);
+      downward_flag <= downward_clip | (downward_flag & !clear_sync);
+    end
+  end
+
+  sync_bit u_clear_sync (
+    .clk      (clk),
+    .data_in  (clear_request),
+    .data_out (clear_sync)
+  );
+
+  // Flags into pclk
+  sync_bit u_upward_flag_sync (
+    .clk      (pclk),
+    .data_in  (upward_flag),
+    .data_out (upward_flag_sync)
+  );
+
+  sync_bit u_downward_flag_sync (
+    .clk      (pclk),
+    .data_in  (downward_flag),
+    .data_out (downward_flag_sync)
+  );
+
+  // Clear handshake
+  // A write wins over the acknowledge, so that a write late in a handshake still reaches the core. Its request
+  // then meets the old acknowledge and lasts one cycle, and the new acknowledge rises two cycles after it, so the
+  // request is kept one cycle longer for the pending state to cover that gap.
+  always_ff @(posedge pclk) begin
+    if (apb_reset) begin
+      clear_request <= 1'b0;
+      clear_request_delayed <= 1'b0;
+    end else begin
+      clear_request <= clear | (clear_request & !clear_acknowledge);
+      clear_request_delayed <= clear_request;
+    end
+  end
+
+  sync_bit u_clear_acknowledge_sync (
+    .clk      (pclk),
+    .data_in  (clear_sync),
+    .data_out (clear_acknowledge)
+  );
+
+  assign clear_pending = clear_request | clear_request_delayed | clear_acknowledge;
+
+  // Sticky bit
+  always_ff @(posedge pclk) begin
+    if (apb_reset) begin
+      saturation <= 1'b0;
+    end else if (clear) begin
+      saturation <= 1'b0;
+    end else if ((upward_flag_sync | downward_flag_sync) & !clear_pending) begin
+      saturation <= 1'b1;
+    end
+  end
+
+endmodule
--- a/rtl/tree_aggregator.sv
+++ b/rtl/tree_aggregator.sv
@@ -113,6 +113,10 @@
   logic         tree_done;
   logic [11:0]  tree_cycles;
   logic [31:0]  tree_cycles_register;
+  logic         upward_clip;
+  logic         downward_clip;
+  logic         saturation;
+  logic         saturation_clear;
 
   apb_registers u_apb_registers (
     .pclk               (pclk),
@@ -130,7 +134,9 @@
     .commit_busy        (commit_busy),
     .held_table         (held_table),
     .core_busy          (core_busy_sync),
-    .tree_cycles        (tree_cycles_register)
+    .tree_cycles        (tree_cycles_register),
+    .saturation         (saturation),
+    .saturation_clear   (saturation_clear)
   );
 
   table_crossing u_table_crossing (
@@ -159,6 +165,18 @@
     .tree_cycles_register (tree_cycles_register)
   );
 
+  // The flags sit beside the passes, so they take the passes' reset.
+  saturation_status u_saturation_status (
+    .clk           (clk),
+    .core_reset    (aggregation_reset),
+    .upward_clip   (upward_clip),
+    .downward_clip (downward_clip),
+    .pclk          (pclk),
+    .apb_reset     (apb_reset),
+    .clear         (saturation_clear),
+    .saturation    (saturation)
+  );
+
   // Tree order buffers
   logic [1:0]        tree_valid;
   logic [1:0]        tree_release;
@@ -259,6 +277,8 @@
     .order_rdata         (order_rdata),
     .pending_table       (pending_table),
     .core_busy           (core_busy),
+    .upward_clip         (upward_clip),
+    .downward_clip       (downward_clip),
     .raw_cost_ce         (raw_cost_ce),
     .raw_cost_we         (raw_cost_we),
     .raw_cost_addr       (raw_cost_addr),
--- a/rtl/upward_lane.sv
+++ b/rtl/upward_lane.sv
@@ -20,7 +20,11 @@
 
   output logic [15:0] result_value,
   output logic [15:0] group_sum,
-  output logic [15:0] group_sum_delayed
+  output logic [15:0] group_sum_delayed,
+
+  // Saturation, each in its adder's stage X
+  output logic        group_clip,
+  output logic        cost_clip
 );
 
   logic [7:0]  cost_operand;
@@ -51,17 +55,19 @@
   logic [15:0] node_cost;
 
   saturating_adder u_group_adder (
-    .a   (partial_y),
-    .b   (product_y),
-    .sum (group_total)
+    .a    (partial_y),
+    .b    (product_y),
+    .sum  (group_total),
+    .clip (group_clip)
   );
 
   assign children_sum = bypass_group ? group_total : children_operand;
 
   saturating_adder u_cost_adder (
-    .a   ({8'd0, cost_operand}),
-    .b   (children_sum),
-    .sum (node_cost)
+    .a    ({8'd0, cost_operand}),
+    .b    (children_sum),
+    .sum  (node_cost),
+    .clip (cost_clip)
   );
 
   always_ff @(posedge clk) begin
--- a/rtl/upward_pass.sv
+++ b/rtl/upward_pass.sv
@@ -49,6 +49,9 @@
   output logic                  down_last_pair,
   output logic [255:0]          table_copy,
 
+  // A clip on a sum that belongs to a node
+  output logic                  saturation_clip,
+
   output logic                  active
 );
 
@@ -331,6 +334,8 @@
   logic [LANES-1:0][15:0] lane_result;
   logic [LANES-1:0][15:0] lane_group_sum;
   logic [LANES-1:0][15:0] lane_group_sum_delayed;
+  logic [LANES-1:0]       lane_group_clip;
+  logic [LANES-1:0]       lane_cost_clip;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     upward_lane u_lane (
@@ -345,10 +350,39 @@
       .similarity        (loop_similarity[lane]),
       .result_value      (lane_result[lane]),
       .group_sum         (lane_group_sum[lane]),
-      .group_sum_delayed (lane_group_sum_delayed[lane])
+      .group_sum_delayed (lane_group_sum_delayed[lane]),
+      .group_clip        (lane_group_clip[lane]),
+      .cost_clip         (lane_cost_clip[lane])
     );
   end
 
+  // Saturation
+  // A clip counts only while its adder works on a node: the cost adder in stages 6 and 7, the group adder in stages
+  // 8 and 9. Outside them the adders see values left from before a pass, which can clip after a core reset. The
+  // cost adders' clips settle late in the cycle, so each group of four lanes is registered before it leaves.
+  localparam int CLIP_GROUPS = (LANES + 3) / 4;
+
+  logic                     cost_window;
+  logic                     group_window;
+  logic [4*CLIP_GROUPS-1:0] cost_clips;
+  logic [CLIP_GROUPS-1:0]   cost_clip_stage;
+
+  assign cost_window = stage_valid[6] || stage_valid[7];
+  assign group_window = stage_valid[8] || stage_valid[9];
+  assign cost_clips = (4*CLIP_GROUPS)'(lane_cost_clip);
+
+  always_ff @(posedge clk) begin
+    for (int group = 0; group < CLIP_GROUPS; group++) begin
+      if (reset) begin
+        cost_clip_stage[group] <= 1'b0;
+      end else begin
+        cost_clip_stage[group] <= cost_window && (|cost_clips[4*group +: 4]);
+      end
+    end
+  end
+
+  assign saturation_clip = (|cost_clip_stage) || (group_window && (|lane_group_clip));
+
   // Stage 8: result write of both slices
   logic [LANES-1:0][15:0] result_slice_a;
 
