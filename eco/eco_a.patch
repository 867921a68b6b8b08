ECO A: every weighted product rounds to nearest, floor((s x + 128) / 256).
The model's revision rounding bit, the case generator's default and the unit bench's reference follow.

diff --git a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -376,7 +376,7 @@ def compare(expected_root, actual_root):
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
-    parser.add_argument("--round", type=int, choices=(0, 1), default=0)
+    parser.add_argument("--round", type=int, choices=(0, 1), default=model.ROUNDING)
     parser.add_argument("--check", action="store_true",
                         help="regenerate into a scratch folder and compare with --out")
     arguments = parser.parse_args()
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -68,6 +68,21 @@ class Passes(unittest.TestCase):
         self.assertFalse(result.clipped)
         self.assertFalse(result.clamped)
 
+    def test_child_sum_and_downward_rounded(self):
+        # The same tree as above with this revision's rounded products
+        tree = model.Tree([0, 1, 2, 3], [0, 0, 0, 1], [0, 0, 1, 2])
+        table = [255, 128, 64] + [0] * (model.WEIGHTS - 3)
+        cost = np.array([[10], [20], [30], [40]])
+        self.assertEqual(model.ROUNDING, 1)
+        result = model.aggregate(tree, cost, table, model.ROUNDING)
+        # U(1) = 20 + floor((64 * 40 + 128) / 256) = 30, U(0) = 10 + 30 + floor((128 * 30 + 128) / 256) = 55
+        self.assertEqual(result.upward.ravel().tolist(), [55, 30, 30, 40])
+        # D(1) = 30 + floor((255 * (55 - 30) + 128) / 256) = 55, D(2) = 30 + floor((128 * 40 + 128) / 256) = 50,
+        # D(3) = 40 + floor((64 * (55 - 10) + 128) / 256) = 51
+        self.assertEqual(result.downward.ravel().tolist(), [55, 55, 50, 51])
+        self.assertFalse(result.clipped)
+        self.assertFalse(result.clamped)
+
     def test_clip_is_reported(self):
         cost = np.array([[65535], [65535]])
         result = model.aggregate(two_node_tree(), cost, uniform_table(255))
diff --git a/model/tree_aggregator_model.py b/model/tree_aggregator_model.py
--- a/model/tree_aggregator_model.py
+++ b/model/tree_aggregator_model.py
@@ -17,6 +17,9 @@ BUILDER_FIXED_CYCLES = 521
 BUILDER_WORST_CYCLES = 2558
 TREE_CYCLES_MAX = 4095
 
+# Rounding bit of the weighted products in this revision: ECO A rounds to nearest
+ROUNDING = 1
+
 
 # Sizes and rates
 
diff --git a/rtl/downward_lane.sv b/rtl/downward_lane.sv
--- a/rtl/downward_lane.sv
+++ b/rtl/downward_lane.sv
@@ -40,7 +40,7 @@ module downward_lane (
   weighted_product u_share (
     .similarity (operand_similarity),
     .value      (upward_value),
-    .round      (1'b0),
+    .round      (1'b1),
     .product    (share)
   );
 
@@ -91,7 +91,7 @@ module downward_lane (
   weighted_product u_product (
     .similarity (similarity),
     .value      (remainder_y),
-    .round      (1'b0),
+    .round      (1'b1),
     .product    (product)
   );
 
diff --git a/rtl/upward_lane.sv b/rtl/upward_lane.sv
--- a/rtl/upward_lane.sv
+++ b/rtl/upward_lane.sv
@@ -79,7 +79,7 @@ module upward_lane (
   weighted_product u_product (
     .similarity (similarity),
     .value      (cost_x),
-    .round      (1'b0),
+    .round      (1'b1),
     .product    (product)
   );
 
diff --git a/tests/unit/aggregation_tb.sv b/tests/unit/aggregation_tb.sv
--- a/tests/unit/aggregation_tb.sv
+++ b/tests/unit/aggregation_tb.sv
@@ -431,7 +431,7 @@ module aggregation_tb;
   endfunction
 
   function automatic int product(input int similarity, input int value);
-    return (similarity * value) / 256;
+    return (similarity * value + 128) / 256;
   endfunction
 
   function automatic void make_expected(input int tile, input logic [255:0] entries);
