"""Bit-exact reference model of the tree aggregator."""

import numpy as np

TILE_WIDTH = 16
PIXELS = 256
DISPARITIES = 96
LANES = 8
WEIGHTS = 32
WEIGHT_MAX = 31
COST_MAX = 65535
MARGIN_MAX = 511
UNION_FIND_NODES_PER_WORD = 4

# Builder timing: 8 cycles to the first union-find read, 1 to the walk's start and 512 for the walk
BUILDER_FIXED_CYCLES = 521
BUILDER_WORST_CYCLES = 2558
TREE_CYCLES_MAX = 4095


# Sizes and rates

def slice_count(lanes=LANES):
    return -(-DISPARITIES // lanes)


def pixel_cycles(lanes=LANES):
    return slice_count(lanes)


def tile_period(lanes=LANES):
    return PIXELS * slice_count(lanes)


def reset_table():
    return [255 - 8 * weight for weight in range(WEIGHTS)]


# Edge weights and buckets

def edge_weight(first, second):
    return min(abs(int(first) - int(second)), WEIGHT_MAX)


# A smaller square grid than the tile is allowed, for worked examples.

def push_order(luma, width=TILE_WIDTH):
    """Edges (id, pixel a, pixel b, weight) in the order they are pushed."""
    edges = []
    for pixel in range(width * width):
        row, column = divmod(pixel, width)
        if column > 0:
            neighbour = pixel - 1
            edges.append((2 * pixel, neighbour, pixel, edge_weight(luma[neighbour], luma[pixel])))
        if row > 0:
            neighbour = pixel - width
            edges.append((2 * pixel + 1, neighbour, pixel, edge_weight(luma[neighbour], luma[pixel])))
    return edges


def buckets(luma, width=TILE_WIDTH):
    """Bucket lists, each head first (last pushed edge first)."""
    lists = [[] for _ in range(WEIGHTS)]
    for edge in push_order(luma, width):
        lists[edge[3]].insert(0, edge)
    return lists


# Kruskal

def kruskal_steps(luma, width=TILE_WIDTH):
    """Accepted edges in the order they are accepted, and the builder's data-dependent cycles K.

    Each edge taken costs one union-find read when both pixels share a word and two otherwise. Each union
    but the last costs two root reads and one read per member of the smaller set after its root.
    """
    nodes = width * width
    label = list(range(nodes))
    size = [1] * nodes

    def find(pixel):
        while label[pixel] != pixel:
            label[pixel] = label[label[pixel]]
            pixel = label[pixel]
        return pixel

    accepted = []
    cycles = 0
    for bucket in buckets(luma, width):
        for edge in bucket:
            first, second = edge[1], edge[2]
            same_word = first // UNION_FIND_NODES_PER_WORD == second // UNION_FIND_NODES_PER_WORD
            cycles += 1 if same_word else 2
            root_a = find(first)
            root_b = find(second)
            if root_a == root_b:
                continue
            accepted.append(edge)
            if len(accepted) == nodes - 1:
                return accepted, cycles
            smaller, larger = sorted((root_a, root_b), key=lambda root: size[root])
            cycles += 1 + size[smaller]
            label[smaller] = larger
            size[larger] += size[smaller]
    raise AssertionError("tile graph is not connected")


def kruskal(luma, width=TILE_WIDTH):
    return kruskal_steps(luma, width)[0]


def builder_cycles(luma):
    """Cycles from the last luma beat to the finished tree, builder idle and tree order buffer free."""
    return BUILDER_FIXED_CYCLES + kruskal_steps(luma)[1]


def tree_cycles_field(cycles):
    return min(cycles, TREE_CYCLES_MAX)


# Breadth-first order

class Tree:
    """A rooted tree in breadth-first order.

    order[i] is the node at position i, and parent and weight are indexed by node.
    Nodes need not be tile pixels, so the arithmetic can be checked on small trees.
    """

    def __init__(self, order, parent, weight):
        self.order = list(order)
        self.parent = list(parent)
        self.weight = list(weight)
        self.children = {node: [] for node in self.order}
        for node in self.order[1:]:
            self.children[self.parent[node]].append(node)

    @property
    def root(self):
        return self.order[0]

    def entry(self, position):
        node = self.order[position]
        if position == 0:
            return (node
                    | 0 << 8
                    | 0 << 16
                    | 1 << 24
                    | 1 << 25
                    | int(bool(self.children[node])) << 26
                    | 1 << 27)
        parent = self.parent[node]
        siblings = self.children[parent]
        return (node
                | parent << 8
                | self.weight[node] << 16
                | int(siblings[0] == node) << 24
                | int(siblings[-1] == node) << 25
                | int(bool(self.children[node])) << 26)

    def entries(self):
        return [self.entry(position) for position in range(len(self.order))]

    def pixel_words(self):
        """Parent in [15:8] and weight in [4:0] of each node, root 0, by node number."""
        words = [0] * len(self.order)
        for node in self.order[1:]:
            words[node] = self.parent[node] << 8 | self.weight[node]
        return words

    def depth(self):
        level = {self.root: 0}
        for node in self.order[1:]:
            level[node] = level[self.parent[node]] + 1
        return max(level.values())


def neighbours(pixel, width=TILE_WIDTH):
    row, column = divmod(pixel, width)
    found = []
    if row > 0:
        found.append(pixel - width)
    if column > 0:
        found.append(pixel - 1)
    if column < width - 1:
        found.append(pixel + 1)
    if row < width - 1:
        found.append(pixel + width)
    return found


def breadth_first(accepted, width=TILE_WIDTH):
    edge_weights = {}
    for _, first, second, weight in accepted:
        edge_weights[(first, second)] = weight
        edge_weights[(second, first)] = weight

    nodes = width * width
    parent = [0] * nodes
    weight = [0] * nodes
    order = [0]
    position = 0
    while position < len(order):
        node = order[position]
        position += 1
        for neighbour in neighbours(node, width):
            if (node, neighbour) not in edge_weights:
                continue
            if node != 0 and neighbour == parent[node]:
                continue
            parent[neighbour] = node
            weight[neighbour] = edge_weights[(node, neighbour)]
            order.append(neighbour)
    assert len(order) == nodes
    return Tree(order, parent, weight)


def build_tree(luma, width=TILE_WIDTH):
    return breadth_first(kruskal(luma, width), width)


# Arithmetic

def weighted_product(similarity, value, round_bit=0):
    return (similarity * value + 128 * round_bit) >> 8


def upward(tree, cost, table, round_bit=0):
    """U of every node; also whether any addition clipped."""
    cost = np.asarray(cost, dtype=np.int64)
    total = cost.copy()
    result = np.zeros_like(cost)
    clipped = False
    for node in reversed(tree.order):
        if np.any(total[node] > COST_MAX):
            clipped = True
        result[node] = np.minimum(total[node], COST_MAX)
        if node != tree.root:
            similarity = table[tree.weight[node]]
            total[tree.parent[node]] += weighted_product(similarity, result[node], round_bit)
    return result, clipped


def downward(tree, upward_cost, table, round_bit=0):
    """D of every node; also whether any addition clipped and whether the clamp at 0 acted."""
    result = np.zeros_like(upward_cost)
    clipped = False
    clamped = False
    result[tree.root] = upward_cost[tree.root]
    for node in tree.order[1:]:
        similarity = table[tree.weight[node]]
        difference = result[tree.parent[node]] - weighted_product(similarity, upward_cost[node], round_bit)
        if np.any(difference < 0):
            clamped = True
        difference = np.maximum(difference, 0)
        total = upward_cost[node] + weighted_product(similarity, difference, round_bit)
        if np.any(total > COST_MAX):
            clipped = True
        result[node] = np.minimum(total, COST_MAX)
    return result, clipped, clamped


def winner(aggregated):
    """Disparity, margin and output word of each row of aggregated costs."""
    aggregated = np.asarray(aggregated, dtype=np.int64)
    disparity = np.argmin(aggregated, axis=1)
    rows = np.arange(aggregated.shape[0])
    best = aggregated[rows, disparity]
    others = aggregated.copy()
    others[rows, disparity] = np.iinfo(np.int64).max
    second = others.min(axis=1)
    margin = np.minimum(second - best, MARGIN_MAX)
    word = margin << 7 | disparity
    return disparity, margin, word


class TileResult:
    def __init__(self, tree, upward_cost, downward_cost, clipped, clamped):
        self.tree = tree
        self.upward = upward_cost
        self.downward = downward_cost
        self.clipped = clipped
        self.clamped = clamped
        self.disparity, self.margin, self.words = winner(downward_cost)


def aggregate(tree, cost, table, round_bit=0, downward_table=None):
    """Both passes and the winner; downward_table differs from table only to show a split tile."""
    if downward_table is None:
        downward_table = table
    upward_cost, upward_clipped = upward(tree, cost, table, round_bit)
    downward_cost, downward_clipped, clamped = downward(tree, upward_cost, downward_table, round_bit)
    return TileResult(tree, upward_cost, downward_cost, upward_clipped or downward_clipped, clamped)


def run_tile(luma, cost, table, round_bit=0):
    return aggregate(build_tree(luma), cost, table, round_bit)


# Stream words

def luma_beats(luma):
    pixels = np.asarray(luma, dtype=np.uint8).reshape(PIXELS // 4, 4)
    return pixels.view("<u4").reshape(-1).tolist()


def cost_beats(cost, lanes=LANES):
    """Cost beats of a tile: pair by pair, each pixel's even slice then odd slice."""
    assert lanes == 8
    slices = np.asarray(cost, dtype=np.uint8).reshape(PIXELS, slice_count(lanes), lanes)
    words = np.ascontiguousarray(slices).view("<u8").reshape(PIXELS, slice_count(lanes) // 2, 2)
    return words.transpose(1, 0, 2).reshape(-1).tolist()


def table_word(table, register):
    return sum(table[4 * register + byte] << 8 * byte for byte in range(4))
