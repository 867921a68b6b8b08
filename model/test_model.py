#!/usr/bin/env python3
"""Hand-worked checks of the reference model."""

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
import tree_aggregator_model as model  # noqa: E402


def two_node_tree(weight=5):
    return model.Tree([0, 1], [0, 0], [0, weight])


def uniform_table(value):
    return [value] * model.WEIGHTS


class WeightedProduct(unittest.TestCase):

    def test_truncation(self):
        self.assertEqual(model.weighted_product(128, 100), 50)
        self.assertEqual(model.weighted_product(128, 101), 50)
        self.assertEqual(model.weighted_product(255, 100), 99)
        self.assertEqual(model.weighted_product(255, 65535), 65279)
        self.assertEqual(model.weighted_product(0, 65535), 0)

    def test_rounding(self):
        self.assertEqual(model.weighted_product(128, 101, 1), 51)
        self.assertEqual(model.weighted_product(1, 128, 1), 1)
        self.assertEqual(model.weighted_product(1, 127, 1), 0)
        self.assertEqual(model.weighted_product(255, 100, 1), 100)
        self.assertEqual(model.weighted_product(255, 65535, 1), 65279)


class Passes(unittest.TestCase):

    def test_two_node_tree_one_table(self):
        # Root cost 0, child cost 100: either table alone gives D(child) = 100
        cost = np.array([[0], [100]])
        for similarity, root in ((255, 99), (128, 50)):
            result = model.aggregate(two_node_tree(), cost, uniform_table(similarity))
            self.assertEqual(result.upward.ravel().tolist(), [root, 100])
            self.assertEqual(result.downward.ravel().tolist(), [root, 100])

    def test_two_node_tree_split_tables(self):
        # Upward pass at s = 255, downward at s = 128: 100 + floor(128 * (99 - 50) / 256) = 124
        cost = np.array([[0], [100]])
        result = model.aggregate(two_node_tree(), cost, uniform_table(255), downward_table=uniform_table(128))
        self.assertEqual(result.downward.ravel().tolist(), [99, 124])

    def test_child_sum_and_downward(self):
        # Root 0 with children 1 (w 0, s 255) and 2 (w 1, s 128); node 3 under node 1 (w 2, s 64)
        tree = model.Tree([0, 1, 2, 3], [0, 0, 0, 1], [0, 0, 1, 2])
        table = [255, 128, 64] + [0] * (model.WEIGHTS - 3)
        cost = np.array([[10], [20], [30], [40]])
        result = model.aggregate(tree, cost, table)
        # U(3) = 40, U(1) = 20 + 10 = 30, U(2) = 30, U(0) = 10 + 29 + 15 = 54
        self.assertEqual(result.upward.ravel().tolist(), [54, 30, 30, 40])
        # D(1) = 30 + floor(255 * (54 - 29) / 256) = 54, D(2) = 30 + floor(128 * 39 / 256) = 49,
        # D(3) = 40 + floor(64 * (54 - 10) / 256) = 51
        self.assertEqual(result.downward.ravel().tolist(), [54, 54, 49, 51])
        self.assertFalse(result.clipped)
        self.assertFalse(result.clamped)

    def test_clip_is_reported(self):
        cost = np.array([[65535], [65535]])
        result = model.aggregate(two_node_tree(), cost, uniform_table(255))
        self.assertTrue(result.clipped)
        self.assertEqual(result.upward.ravel().tolist(), [65535, 65535])
        self.assertEqual(result.downward.ravel().tolist(), [65535, 65535])

    def test_saturation_bound(self):
        # All costs 255, every s = 255: no addition clips, with or without rounding
        cost = np.full((model.PIXELS, model.DISPARITIES), 255)
        row, column = np.mgrid[0:16, 0:16]
        tiles = [np.zeros(model.PIXELS, dtype=np.int64), (row * column).reshape(-1),
                 np.random.default_rng(7).integers(0, 256, model.PIXELS)]
        for luma in tiles:
            for round_bit in (0, 1):
                result = model.run_tile(luma, cost, uniform_table(255), round_bit)
                self.assertFalse(result.clipped)
                self.assertFalse(result.clamped)
                self.assertLessEqual(result.upward.max(), 256 * 255)
                self.assertLess(result.downward.max(), model.COST_MAX)


class Winner(unittest.TestCase):

    def test_tie_takes_lower_disparity(self):
        aggregated = np.full((1, model.DISPARITIES), 900)
        aggregated[0, 70] = 300
        aggregated[0, 3] = 300
        disparity, margin, word = model.winner(aggregated)
        self.assertEqual((disparity[0], margin[0], word[0]), (3, 0, 3))

    def test_second_and_saturated_margin(self):
        aggregated = np.full((2, model.DISPARITIES), 1000)
        aggregated[0, 95] = 0
        aggregated[1, 17] = 400
        aggregated[1, 60] = 420
        disparity, margin, word = model.winner(aggregated)
        self.assertEqual(disparity.tolist(), [95, 17])
        self.assertEqual(margin.tolist(), [511, 20])
        self.assertEqual(word.tolist(), [511 << 7 | 95, 20 << 7 | 17])


class TreeOrder(unittest.TestCase):

    def test_flat_tile_takes_last_pushed_first(self):
        # All 480 edges share bucket 0. Taken from pixel 255 back, the bottom row joins
        # left to right and every column joins upward; no other horizontal edge is accepted.
        # From the root the walk goes down column 0, along the bottom row and up the others.
        tree = model.build_tree(np.zeros(model.PIXELS, dtype=np.int64))
        for pixel in range(1, model.PIXELS):
            row, column = divmod(pixel, 16)
            if column == 0:
                self.assertEqual(tree.parent[pixel], pixel - 16)
            elif row == 15:
                self.assertEqual(tree.parent[pixel], pixel - 1)
            else:
                self.assertEqual(tree.parent[pixel], pixel + 16)
        self.assertEqual(tree.order[:22],
                         [0, 16, 32, 48, 64, 80, 96, 112, 128, 144, 160, 176, 192, 208, 224, 240,
                          241, 225, 242, 209, 226, 243])
        self.assertEqual(tree.depth(), 45)

    def test_entries_and_flags(self):
        tree = model.build_tree(np.zeros(model.PIXELS, dtype=np.int64))
        entries = tree.entries()
        # Root: node 0, first, last, has a child, root
        self.assertEqual(entries[0], 0x0F000000)
        # Pixel 241: parent 240, only child, has children 225 (up) and 242 (right)
        self.assertEqual(entries[16], 0x0700F0F1)
        self.assertEqual(entries[17], 0x0500F1E1)
        self.assertEqual(entries[18], 0x0600F1F2)
        # Pixel 15: a leaf, only child of 31
        self.assertEqual(entries[-1], 0x03001F0F)

    def test_bridge_is_last_pushed_edge_of_its_bucket(self):
        # Rows 0-7 at 0 and rows 8-15 at 10: the halves join over one weight-10 edge, and the
        # last pushed of the sixteen is the upper edge of pixel 143.
        luma = np.array([0] * 128 + [10] * 128)
        tree = model.build_tree(luma)
        self.assertEqual(tree.parent[143], 127)
        self.assertEqual(tree.weight[143], 10)
        self.assertEqual(tree.pixel_words()[143], 127 << 8 | 10)
        self.assertEqual(sum(1 for node in range(1, model.PIXELS) if tree.weight[node] == 10), 1)
        self.assertEqual(tree.order[:9], [0, 16, 32, 48, 64, 80, 96, 112, 113])

    def test_equal_weights_give_the_flat_tree(self):
        row, column = np.mgrid[0:16, 0:16]
        flat = model.build_tree(np.zeros(model.PIXELS, dtype=np.int64))
        for luma in ((255 * ((row + column) % 2)).reshape(-1), (4 * (row + column)).reshape(-1)):
            tree = model.build_tree(luma)
            self.assertEqual(tree.order, flat.order)
            self.assertEqual(tree.parent, flat.parent)

    def test_three_by_three_grid(self):
        luma = [20, 20, 50, 20, 20, 52, 21, 60, 57]
        heads = [[(edge[1], edge[2]) for edge in bucket] for bucket in model.buckets(luma, 3)]
        self.assertEqual(heads[0], [(1, 4), (3, 4), (0, 3), (0, 1)])
        self.assertEqual(heads[31], [(4, 7), (6, 7), (4, 5)])

        tree = model.build_tree(luma, 3)
        self.assertEqual(tree.order, [0, 3, 4, 6, 1, 2, 5, 8, 7])
        self.assertEqual([tree.parent[node] for node in tree.order[1:]], [0, 3, 3, 4, 1, 2, 5, 8])
        self.assertEqual([tree.weight[node] for node in tree.order[1:]], [0, 0, 1, 0, 30, 2, 5, 3])
        flags = [entry >> 24 for entry in tree.entries()]
        self.assertEqual(flags, [0xF, 0x7, 0x5, 0x2, 0x7, 0x7, 0x7, 0x7, 0x3])

        cost = np.array([[40], [10], [0], [30], [20], [50], [60], [0], [10]])
        result = model.aggregate(tree, cost, model.reset_table())
        self.assertEqual(result.upward.ravel().tolist(), [157, 13, 54, 118, 32, 58, 60, 0, 10])
        self.assertEqual(result.downward.ravel().tolist(), [157, 157, 63, 157, 157, 66, 156, 52, 58])

    def test_weight_is_capped(self):
        self.assertEqual(model.edge_weight(0, 255), 31)
        self.assertEqual(model.edge_weight(200, 169), 31)
        self.assertEqual(model.edge_weight(200, 170), 30)

    def test_random_tiles_give_spanning_trees(self):
        rng = np.random.default_rng(11)
        for _ in range(5):
            luma = rng.integers(0, 256, model.PIXELS)
            tree = model.build_tree(luma)
            self.assertEqual(sorted(tree.order), list(range(model.PIXELS)))
            for position, node in enumerate(tree.order[1:], start=1):
                self.assertLess(tree.order.index(tree.parent[node]), position)
                self.assertEqual(tree.weight[node], model.edge_weight(luma[node], luma[tree.parent[node]]))


class BuilderCycles(unittest.TestCase):

    def test_flat_tile(self):
        # 465 edges taken (all but the 15 left edges of row 0): 240 upper edges at 2 reads and
        # 15 rows of left edges at 12 x 1 + 3 x 2. Every union adds a single node, at 2 cycles.
        _, cycles = model.kruskal_steps(np.zeros(model.PIXELS, dtype=np.int64))
        self.assertEqual(cycles, 480 + 15 * 18 + 254 * 2)
        self.assertEqual(model.builder_cycles(np.zeros(model.PIXELS, dtype=np.int64)), 521 + 1258)

    def test_worst_tile_reaches_the_bound(self):
        luma = make_cases.builder_worst_luma()
        accepted, cycles = model.kruskal_steps(luma)
        self.assertEqual(cycles, 2037)
        self.assertEqual(accepted[-1][:3], (511, 239, 255))
        self.assertEqual(model.builder_cycles(luma), model.BUILDER_WORST_CYCLES)

    def test_other_tiles_stay_below_the_bound(self):
        rng = np.random.default_rng(13)
        for _ in range(20):
            luma = rng.integers(0, 256, model.PIXELS)
            self.assertLess(model.builder_cycles(luma), model.BUILDER_WORST_CYCLES)

    def test_tree_cycles_field_saturates(self):
        self.assertEqual(model.tree_cycles_field(2558), 2558)
        self.assertEqual(model.tree_cycles_field(5000), 4095)


class Streams(unittest.TestCase):

    def test_luma_beats(self):
        luma = np.arange(model.PIXELS)
        beats = model.luma_beats(luma)
        self.assertEqual(len(beats), 64)
        self.assertEqual(beats[0], 0x03020100)
        self.assertEqual(beats[63], 0xFFFEFDFC)

    def test_cost_beats(self):
        cost = np.zeros((model.PIXELS, model.DISPARITIES), dtype=np.int64)
        cost[5, 43] = 0xAB
        cost[255, 0] = 0x11
        beats = model.cost_beats(cost)
        self.assertEqual(len(beats), 3072)
        # Disparity 43 is pair 2, odd slice, lane 3
        self.assertEqual(beats[2 * 512 + 2 * 5 + 1], 0xAB << 24)
        self.assertEqual(beats[2 * 255], 0x11)
        self.assertEqual(sum(1 for beat in beats if beat), 2)

    def test_cycle_figures(self):
        self.assertEqual(model.pixel_cycles(8), 12)
        self.assertEqual(model.tile_period(8), 3072)
        self.assertEqual(model.pixel_cycles(7), 14)
        self.assertEqual(model.tile_period(7), 3584)

    def test_reset_table(self):
        table = model.reset_table()
        self.assertEqual(table[0], 255)
        self.assertEqual(table[31], 7)
        self.assertEqual(model.table_word(table, 0), 0xE7EFF7FF)


if __name__ == "__main__":
    unittest.main()
