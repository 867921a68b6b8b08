--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -227,6 +227,8 @@
         tree_words = []
         disp_words = []
         alternate_words = []
+        truncated_words = []
+        alternate_truncated_words = []
         clipped = False
         cycles = []
         for luma, cost in self.tiles:
@@ -238,16 +240,23 @@
             cost_words += model.cost_beats(cost)
             tree_words += tree.pixel_words()
             disp_words += result.words.tolist()
+            truncated = model.aggregate(tree, cost, self.table, 0)
+            clipped = clipped or truncated.clipped
+            truncated_words += truncated.words.tolist()
             if self.alternate is not None:
                 other = model.aggregate(tree, cost, self.alternate, round_bit)
                 clipped = clipped or other.clipped
                 alternate_words += other.words.tolist()
+                other_truncated = model.aggregate(tree, cost, self.alternate, 0)
+                clipped = clipped or other_truncated.clipped
+                alternate_truncated_words += other_truncated.words.tolist()
 
         lines = [
             GENERATOR_NOTE,
             f"tiles {len(self.tiles)}",
             f"round {round_bit}",
             f"table_alt {int(self.alternate is not None)}",
+            "truncated 1",
             f"clip {int(clipped)}",
             "builder_cycles " + " ".join(str(value) for value in cycles),
             f"description {self.description}",
@@ -259,9 +268,11 @@
         write_lines(os.path.join(folder, "cost.hex"), cost_words, 16)
         write_lines(os.path.join(folder, "tree.hex"), tree_words, 4)
         write_lines(os.path.join(folder, "disp.hex"), disp_words, 4)
+        write_lines(os.path.join(folder, "disp_truncated.hex"), truncated_words, 4)
         if self.alternate is not None:
             write_lines(os.path.join(folder, "table_alt.hex"), self.alternate, 2)
             write_lines(os.path.join(folder, "disp_alt.hex"), alternate_words, 4)
+            write_lines(os.path.join(folder, "disp_alt_truncated.hex"), alternate_truncated_words, 4)
 
 
 # Cases
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -24,11 +24,11 @@
 class WeightedProduct(unittest.TestCase):
 
     def test_truncation(self):
-        self.assertEqual(model.weighted_product(128, 100), 50)
-        self.assertEqual(model.weighted_product(128, 101), 50)
-        self.assertEqual(model.weighted_product(255, 100), 99)
-        self.assertEqual(model.weighted_product(255, 65535), 65279)
-        self.assertEqual(model.weighted_product(0, 65535), 0)
+        self.assertEqual(model.weighted_product(128, 100, 0), 50)
+        self.assertEqual(model.weighted_product(128, 101, 0), 50)
+        self.assertEqual(model.weighted_product(255, 100, 0), 99)
+        self.assertEqual(model.weighted_product(255, 65535, 0), 65279)
+        self.assertEqual(model.weighted_product(0, 65535, 0), 0)
 
     def test_rounding(self):
         self.assertEqual(model.weighted_product(128, 101, 1), 51)
@@ -44,14 +44,14 @@
         # Root cost 0, child cost 100: either table alone gives D(child) = 100
         cost = np.array([[0], [100]])
         for similarity, root in ((255, 99), (128, 50)):
-            result = model.aggregate(two_node_tree(), cost, uniform_table(similarity))
+            result = model.aggregate(two_node_tree(), cost, uniform_table(similarity), 0)
             self.assertEqual(result.upward.ravel().tolist(), [root, 100])
             self.assertEqual(result.downward.ravel().tolist(), [root, 100])
 
     def test_two_node_tree_split_tables(self):
         # Upward pass at s = 255, downward at s = 128: 100 + floor(128 * (99 - 50) / 256) = 124
         cost = np.array([[0], [100]])
-        result = model.aggregate(two_node_tree(), cost, uniform_table(255), downward_table=uniform_table(128))
+        result = model.aggregate(two_node_tree(), cost, uniform_table(255), 0, downward_table=uniform_table(128))
         self.assertEqual(result.downward.ravel().tolist(), [99, 124])
 
     def test_child_sum_and_downward(self):
@@ -59,7 +59,7 @@
         tree = model.Tree([0, 1, 2, 3], [0, 0, 0, 1], [0, 0, 1, 2])
         table = [255, 128, 64] + [0] * (model.WEIGHTS - 3)
         cost = np.array([[10], [20], [30], [40]])
-        result = model.aggregate(tree, cost, table)
+        result = model.aggregate(tree, cost, table, 0)
         # U(3) = 40, U(1) = 20 + 10 = 30, U(2) = 30, U(0) = 10 + 29 + 15 = 54
         self.assertEqual(result.upward.ravel().tolist(), [54, 30, 30, 40])
         # D(1) = 30 + floor(255 * (54 - 29) / 256) = 54, D(2) = 30 + floor(128 * 39 / 256) = 49,
@@ -69,12 +69,12 @@
         self.assertFalse(result.clamped)
 
     def test_child_sum_and_downward_rounded(self):
-        # The same tree as above with this revision's rounded products
+        # The same tree as above with the products rounded, as after reset
         tree = model.Tree([0, 1, 2, 3], [0, 0, 0, 1], [0, 0, 1, 2])
         table = [255, 128, 64] + [0] * (model.WEIGHTS - 3)
         cost = np.array([[10], [20], [30], [40]])
         self.assertEqual(model.ROUNDING, 1)
-        result = model.aggregate(tree, cost, table, model.ROUNDING)
+        result = model.aggregate(tree, cost, table)
         # U(1) = 20 + floor((64 * 40 + 128) / 256) = 30, U(0) = 10 + 30 + floor((128 * 30 + 128) / 256) = 55
         self.assertEqual(result.upward.ravel().tolist(), [55, 30, 30, 40])
         # D(1) = 30 + floor((255 * (55 - 30) + 128) / 256) = 55, D(2) = 30 + floor((128 * 40 + 128) / 256) = 50,
@@ -83,6 +83,19 @@
         self.assertFalse(result.clipped)
         self.assertFalse(result.clamped)
 
+    def test_rounding_of_a_tile(self):
+        # A tile rounds unless its commit chose truncation
+        rng = np.random.default_rng(11)
+        luma = rng.integers(0, 256, model.PIXELS)
+        cost = rng.integers(0, 256, (model.PIXELS, model.DISPARITIES))
+        table = model.reset_table()
+        rounded = model.run_tile(luma, cost, table)
+        truncated = model.run_tile(luma, cost, table, 0)
+        self.assertEqual(rounded.words.tolist(), model.run_tile(luma, cost, table, 1).words.tolist())
+        self.assertNotEqual(rounded.words.tolist(), truncated.words.tolist())
+        # A rounded product is the truncated one or one more, so no upward cost falls
+        self.assertTrue(np.all(rounded.upward >= truncated.upward))
+
     def test_clip_is_reported(self):
         cost = np.array([[65535], [65535]])
         result = model.aggregate(two_node_tree(), cost, uniform_table(255))
@@ -190,7 +203,7 @@
         self.assertEqual(flags, [0xF, 0x7, 0x5, 0x2, 0x7, 0x7, 0x7, 0x7, 0x3])
 
         cost = np.array([[40], [10], [0], [30], [20], [50], [60], [0], [10]])
-        result = model.aggregate(tree, cost, model.reset_table())
+        result = model.aggregate(tree, cost, model.reset_table(), 0)
         self.assertEqual(result.upward.ravel().tolist(), [157, 13, 54, 118, 32, 58, 60, 0, 10])
         self.assertEqual(result.downward.ravel().tolist(), [157, 157, 63, 157, 157, 66, 156, 52, 58])
 
--- a/model/tree_aggregator_model.py
+++ b/model/tree_aggregator_model.py
@@ -17,7 +17,8 @@
 BUILDER_WORST_CYCLES = 2558
 TREE_CYCLES_MAX = 4095
 
-# Rounding bit of the weighted products in this revision: ECO A rounds to nearest
+# Reset value of CONTROL.ROUNDING. Each tile takes the rounding of the commit whose table it uses, so a tile
+# rounds its weighted products to nearest until software commits truncation.
 ROUNDING = 1
 
 
@@ -224,11 +225,11 @@
 
 # Arithmetic
 
-def weighted_product(similarity, value, round_bit=0):
+def weighted_product(similarity, value, round_bit=ROUNDING):
     return (similarity * value + 128 * round_bit) >> 8
 
 
-def upward(tree, cost, table, round_bit=0):
+def upward(tree, cost, table, round_bit=ROUNDING):
     """U of every node; also whether any addition clipped."""
     cost = np.asarray(cost, dtype=np.int64)
     total = cost.copy()
@@ -244,7 +245,7 @@
     return result, clipped
 
 
-def downward(tree, upward_cost, table, round_bit=0):
+def downward(tree, upward_cost, table, round_bit=ROUNDING):
     """D of every node; also whether any addition clipped and whether the clamp at 0 acted."""
     result = np.zeros_like(upward_cost)
     clipped = False
@@ -287,8 +288,9 @@
         self.disparity, self.margin, self.words = winner(downward_cost)
 
 
-def aggregate(tree, cost, table, round_bit=0, downward_table=None):
-    """Both passes and the winner; downward_table differs from table only to show a split tile."""
+def aggregate(tree, cost, table, round_bit=ROUNDING, downward_table=None):
+    """Both passes and the winner of one tile, with the table and rounding of its commit; downward_table differs
+    from table only to show a split tile."""
     if downward_table is None:
         downward_table = table
     upward_cost, upward_clipped = upward(tree, cost, table, round_bit)
@@ -296,7 +298,7 @@
     return TileResult(tree, upward_cost, downward_cost, upward_clipped or downward_clipped, clamped)
 
 
-def run_tile(luma, cost, table, round_bit=0):
+def run_tile(luma, cost, table, round_bit=ROUNDING):
     return aggregate(build_tree(luma), cost, table, round_bit)
 
 
--- a/rtl/aggregation_core.sv
+++ b/rtl/aggregation_core.sv
@@ -27,6 +27,7 @@
 
   // Table and status
   input  logic [255:0]         pending_table,
+  input  logic                 pending_rounding,
   output logic                 core_busy,
   output logic                 upward_clip,
   output logic                 downward_clip,
@@ -143,6 +144,7 @@
   logic         down_first_pair;
   logic         down_last_pair;
   logic [255:0] upward_table;
+  logic         upward_rounding;
 
   upward_pass #(.LANES(LANES)) u_upward_pass (
     .clk               (clk),
@@ -155,6 +157,7 @@
     .start_first_pair  (up_first_pair),
     .start_last_pair   (up_last_pair),
     .pending_table     (pending_table),
+    .pending_rounding  (pending_rounding),
     .order_ce          (up_order_ce),
     .order_addr        (up_order_addr),
     .order_rdata       (order_rdata),
@@ -176,6 +179,7 @@
     .down_first_pair   (down_first_pair),
     .down_last_pair    (down_last_pair),
     .table_copy        (upward_table),
+    .rounding_copy     (upward_rounding),
     .saturation_clip   (upward_clip),
     .active            (up_active)
   );
@@ -205,6 +209,7 @@
     .start_first_pair  (down_first_pair),
     .start_last_pair   (down_last_pair),
     .upward_table      (upward_table),
+    .upward_rounding   (upward_rounding),
     .order_ce          (down_order_ce),
     .order_addr        (down_order_addr),
     .order_rdata       (order_rdata),
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -22,6 +22,7 @@
   output logic         commit_start,
   input  logic         commit_busy,
   output logic [255:0] held_table,
+  output logic         held_rounding,
 
   // Status from the core
   input  logic         core_busy,
@@ -70,6 +71,7 @@
   assign error = !mapped | write_error;
 
   // Read data
+  logic        rounding;
   logic [31:0] status;
   logic [31:0] read_data;
 
@@ -80,6 +82,9 @@
     if (select_identity) begin
       read_data = IDENTITY;
     end
+    if (select_control) begin
+      read_data = {30'd0, rounding, 1'b0};
+    end
     if (select_status) begin
       read_data = status;
     end
@@ -159,4 +164,15 @@
     end
   end
 
+  // Rounding, CONTROL bit 1, taken only by a write that commits
+  always_ff @(posedge pclk) begin
+    if (reset) begin
+      rounding <= 1'b1;
+    end else if (commit_start) begin
+      rounding <= apb_pwdata[1];
+    end
+  end
+
+  assign held_rounding = rounding;
+
 endmodule
--- a/rtl/downward_lane.sv
+++ b/rtl/downward_lane.sv
@@ -20,6 +20,10 @@
   // Stage Y
   input  logic [7:0]  similarity,
 
+  // Rounding of the share and of the product
+  input  logic        share_round,
+  input  logic        product_round,
+
   output logic [15:0] downward_cost,
   output logic [15:0] downward_cost_delayed,
 
@@ -43,7 +47,7 @@
   weighted_product u_share (
     .similarity (operand_similarity),
     .value      (upward_value),
-    .round      (1'b1),
+    .round      (share_round),
     .product    (share)
   );
 
@@ -95,7 +99,7 @@
   weighted_product u_product (
     .similarity (similarity),
     .value      (remainder_y),
-    .round      (1'b1),
+    .round      (product_round),
     .product    (product)
   );
 
--- a/rtl/downward_pass.sv
+++ b/rtl/downward_pass.sv
@@ -17,6 +17,7 @@
   input  logic                  start_first_pair,
   input  logic                  start_last_pair,
   input  logic [255:0]          upward_table,
+  input  logic                  upward_rounding,
 
   // Tree order buffers
   output logic [1:0]            order_ce,
@@ -196,6 +197,29 @@
     end
   end
 
+  logic downward_rounding;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      downward_rounding <= 1'b1;
+    end else if (stage_valid[1] && stage_item[1] == 8'd0 && stage_first_pair[1]) begin
+      downward_rounding <= upward_rounding;
+    end
+  end
+
+  // As in the upward pass, the copy reaches each product when the tile's first node does: the shares in stage 5,
+  // three registers on, and the remainders' products in stage 7, five registers on. The last register of each
+  // holds the complement.
+  logic [3:0] downward_rounding_delay;
+  logic       share_round_n;
+  logic       product_round_n;
+
+  always_ff @(posedge clk) begin
+    downward_rounding_delay <= {downward_rounding_delay[2:0], downward_rounding};
+    share_round_n <= !downward_rounding_delay[1];
+    product_round_n <= !downward_rounding_delay[3];
+  end
+
   assign tree_release[0] = stage_valid[1] && stage_item[1] == LAST_ITEM && stage_last_pair[1] && !stage_tile_buffer[1];
   assign tree_release[1] = stage_valid[1] && stage_item[1] == LAST_ITEM && stage_last_pair[1] && stage_tile_buffer[1];
 
@@ -340,6 +364,8 @@
       .bypass_parent         (loop_bypass[lane]),
       .root                  (loop_root[lane]),
       .similarity            (loop_similarity[lane]),
+      .share_round           (!share_round_n),
+      .product_round         (!product_round_n),
       .downward_cost         (lane_cost[lane]),
       .downward_cost_delayed (lane_cost_delayed[lane]),
       .cost_clip             (lane_cost_clip[lane])
--- a/rtl/table_crossing.sv
+++ b/rtl/table_crossing.sv
@@ -12,12 +12,14 @@
   input  logic         commit_start,
   output logic         commit_busy,
   input  logic [255:0] held_table,
+  input  logic         held_rounding,
 
   // Core side
   input  logic         clk,
   input  logic         core_reset,
   input  logic         core_reset_async,
-  output logic [255:0] pending_table
+  output logic [255:0] pending_table,
+  output logic         pending_rounding
 );
 
   logic request;
@@ -76,4 +78,13 @@
     end
   end
 
+  // Pending rounding, taken with the table
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      pending_rounding <= 1'b1;
+    end else if (request_sync & !acknowledge) begin
+      pending_rounding <= held_rounding;
+    end
+  end
+
 endmodule
--- a/rtl/tree_aggregator.sv
+++ b/rtl/tree_aggregator.sv
@@ -108,6 +108,8 @@
   logic         commit_busy;
   logic [255:0] held_table;
   logic [255:0] pending_table;
+  logic         held_rounding;
+  logic         pending_rounding;
   logic         core_busy;
   logic         core_busy_sync;
   logic         tree_done;
@@ -133,6 +135,7 @@
     .commit_start       (commit_start),
     .commit_busy        (commit_busy),
     .held_table         (held_table),
+    .held_rounding      (held_rounding),
     .core_busy          (core_busy_sync),
     .tree_cycles        (tree_cycles_register),
     .saturation         (saturation),
@@ -146,10 +149,12 @@
     .commit_start     (commit_start),
     .commit_busy      (commit_busy),
     .held_table       (held_table),
+    .held_rounding    (held_rounding),
     .clk              (clk),
     .core_reset       (crossing_reset),
     .core_reset_async (core_reset_unbypassed),
-    .pending_table    (pending_table)
+    .pending_table    (pending_table),
+    .pending_rounding (pending_rounding)
   );
 
   status_crossing u_status_crossing (
@@ -276,6 +281,7 @@
     .core_order_addr     (core_order_addr),
     .order_rdata         (order_rdata),
     .pending_table       (pending_table),
+    .pending_rounding    (pending_rounding),
     .core_busy           (core_busy),
     .upward_clip         (upward_clip),
     .downward_clip       (downward_clip),
--- a/rtl/upward_lane.sv
+++ b/rtl/upward_lane.sv
@@ -17,6 +17,7 @@
 
   // Stage Y
   input  logic [7:0]  similarity,
+  input  logic        round,
 
   output logic [15:0] result_value,
   output logic [15:0] group_sum,
@@ -85,7 +86,7 @@
   weighted_product u_product (
     .similarity (similarity),
     .value      (cost_x),
-    .round      (1'b1),
+    .round      (round),
     .product    (product)
   );
 
--- a/rtl/upward_pass.sv
+++ b/rtl/upward_pass.sv
@@ -17,6 +17,7 @@
   input  logic                  start_first_pair,
   input  logic                  start_last_pair,
   input  logic [255:0]          pending_table,
+  input  logic                  pending_rounding,
 
   // Tree order buffers
   output logic [1:0]            order_ce,
@@ -48,6 +49,7 @@
   output logic                  down_first_pair,
   output logic                  down_last_pair,
   output logic [255:0]          table_copy,
+  output logic                  rounding_copy,
 
   // A clip on a sum that belongs to a node
   output logic                  saturation_clip,
@@ -204,6 +206,31 @@
 
   assign table_copy = upward_table;
 
+  // The rounding is copied with the table, on the free clock because the spare flops sit on its leaves.
+  logic upward_rounding;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      upward_rounding <= 1'b1;
+    end else if (stage_valid[1] && stage_item[1] == 8'd0 && stage_first_pair[1]) begin
+      upward_rounding <= pending_rounding;
+    end
+  end
+
+  assign rounding_copy = upward_rounding;
+
+  // The copy changes when the tile's first node is in stage 1, but the last node of the tile before can still be
+  // weighted in stage 8. Five registers bring the copy to the lanes when the first node reaches stage 7. The fifth
+  // holds the complement, so that the scan flop's inverting output drives the products with no gate between, since
+  // the rounding row's carry ripples through the whole product in the same cycle.
+  logic [3:0] upward_rounding_delay;
+  logic       upward_round_n;
+
+  always_ff @(posedge clk) begin
+    upward_rounding_delay <= {upward_rounding_delay[2:0], upward_rounding};
+    upward_round_n <= !upward_rounding_delay[3];
+  end
+
   // Stage 2: bypass decode
   // The children of a node form the sibling group that ended at its first child. If that child was one, two or three
   // nodes back, its group sum is not yet readable from the accumulator and comes from the lanes instead.
@@ -348,6 +375,7 @@
       .bypass_group      (loop_bypass[lane]),
       .last_sibling      (loop_last[lane]),
       .similarity        (loop_similarity[lane]),
+      .round             (!upward_round_n),
       .result_value      (lane_result[lane]),
       .group_sum         (lane_group_sum[lane]),
       .group_sum_delayed (lane_group_sum_delayed[lane]),
