=============================
Tree aggregator specification
=============================

The tree aggregator filters stereo matching costs over a minimum spanning tree of the left image. For each 16x16 tile
it builds the tree on the left luma, aggregates the costs of 96 disparities over that tree from the leaves to the root
and back, and sends the winning disparity of every pixel with a confidence margin. It sits between the matching-cost
block and the left-right check of the stereo vision processor. Each chip carries two of them, one per camera pair.

The block is one flat level, ``tree_aggregator``, in ASAP7. Its core clock ``clk`` runs at 891 MHz, twelve times the
74.25 MHz sensor pixel clock. The registers are reached over APB3 on ``pclk`` at 100 MHz, which is asynchronous to
``clk``. Everything that is seen at the ports and registers is specified in *Tree aggregator interface*. This document
describes how the block works inside, how it is laid out and how it is clocked and powered.


Sizes and rates
===============

The lane count L sets the size of the block, and we build L = 8. A slice is L disparities, so a tile needs
S = 96 / L = 12 slices. Slices travel in pairs, six pairs to a tile, and the two slices of a pair are interleaved node
by node. Each pass takes one node of one slice per cycle. A pass over one pair therefore takes 2 x 256 = 512 cycles,
and every pixel costs one cycle per slice.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Derivation
     - Value at L = 8
   * - Cycles per pixel
     - one per slice, S
     - 12
   * - Tile period P
     - 256 S
     - 3,072 cycles
   * - Cost beats per tile
     - 2 beats x 256 pixels x 6 pairs, one per cycle
     - 3,072
   * - Tiles per frame
     - 120 x 68, the last tile row padded upstream
     - 8,160
   * - Frame time
     - 8,160 x 3,072 cycles at 891 MHz
     - 28.1 ms
   * - Frame budget at 30 fps
     - 1 / 30 s
     - 33.3 ms
   * - Tile latency bound
     - 1,024 issue cycles and at most 64 pipeline cycles
     - 1,088 cycles

At 30 fps the block is busy 84% of the time, so the streams may pause for about 5.2 ms of every frame without falling
behind. L = 7 on the same macros would also be acceptable after trial synthesis (14 slices, seven pairs, 3,584
cycles a tile and 32.8 ms a frame, with the last two lanes of the last slice as padding that never wins). Only L = 8
is built and simulated.

The latency bound follows from the schedule below. Once the last cost beat of a tile has arrived, the upward pass over
the last pair needs 512 cycles, and the downward pass over it needs another 512, because it starts from the root that
the upward pass reaches last. The output burst starts after the downward pass has written its last node, since the
raster order of the output and the breadth-first order of the passes are unrelated. The pipelines of both passes,
the winner selection and the output together must therefore stay within 64 cycles. The exact latency LAT is a
constant of the design, derived under Latency in the aggregation core section below.


Data flow
=========

Each tile goes through the units below in this order. Luma arrives a tile ahead of the costs, so the tree of one tile
is built while the costs of the previous tile are aggregated.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Work
     - Memories
   * - ``luma_input``
     - takes four pixels a beat, computes the 5-bit weight of each pixel's left and upper edge, and pushes each edge
       onto the list of its weight bucket
     - edge list (two, by tile)
   * - ``tree_builder``
     - Kruskal's algorithm over the buckets in ascending weight with union-find, then a breadth-first walk from
       pixel 0 that writes node, parent, weight and flags in order
     - union-find, tree order (two, by tile)
   * - ``cost_input``
     - packs the two beats of a pixel into one 128-bit word of a slice pair
     - raw cost (two, by pair)
   * - ``upward_pass``
     - L lanes, leaf to root over the breadth-first order reversed
     - upward accumulator, upward result (two, by pair)
   * - ``downward_pass``
     - L lanes, root to leaf in breadth-first order
     - downward cost, upward result
   * - ``winner_select``
     - per pixel, the lowest and second-lowest aggregated cost over all slices and the disparity of the lowest
     - winner (two, by tile)
   * - ``disparity_output``
     - a raster burst of 256 words per tile, one a cycle
     - winner
   * - ``apb_registers``
     - APB3 slave in the ``pclk`` domain with control, status and the 32-entry similarity table
     - none

The ``sequencer`` starts the passes and hands the buffers over. Every memory, clock gate and synchronizer sits behind
a wrapper named by its use.


Schedule
========

Pass pipeline
-------------

The passes run as a three-stage pipeline with a rhythm of 512 cycles. While the costs of pair k+1 fill one raw cost
buffer, the upward pass reads pair k from the other and writes its results into one upward result buffer, and the
downward pass reads pair k-1 from the other upward result buffer. An upward pass starts once the last cost beat of its
pair has been accepted, because the first node that it needs, the last one in breadth-first order, can be any pixel.
A downward pass starts once the upward pass of the same pair has finished the root.

With the cost stream at full rate, the slots of 512 cycles around a tile boundary look like this:

.. list-table::
   :header-rows: 1

   * - Slot
     - Cost input fills
     - Upward pass
     - Downward pass
     - Output
   * - 0
     - tile n, pair 0
     - tile n-1, pair 5
     - tile n-1, pair 4
     -
   * - 1
     - tile n, pair 1
     - tile n, pair 0
     - tile n-1, pair 5
     -
   * - 2
     - tile n, pair 2
     - tile n, pair 1
     - tile n, pair 0
     - burst of tile n-1
   * - 5
     - tile n, pair 5
     - tile n, pair 4
     - tile n, pair 3
     -
   * - 6
     - tile n+1, pair 0
     - tile n, pair 5
     - tile n, pair 4
     -
   * - 7
     - tile n+1, pair 1
     - tile n+1, pair 0
     - tile n, pair 5
     -
   * - 8
     - tile n+1, pair 2
     - tile n+1, pair 1
     - tile n+1, pair 0
     - burst of tile n

Slots 3 and 4 continue the pattern. In slot 1 the upward pass starts the new tile while the downward pass finishes the
old one, so the two passes read different tree order buffers. The last cost beat of tile n ends slot 5, and its burst
leaves early in slot 8, LAT cycles later.

Buffer alternation
------------------

Every double buffer alternates by a running toggle, which flips each time its unit moves on to the next pair or
tile, and never by the index of the pair within its tile. At L = 8 the two agree because a tile has six pairs. At
L = 7 a tile has seven, and the pair index would put two pairs in a row into the same buffer. Every toggle starts at
buffer 0 after a core reset.

.. list-table::
   :header-rows: 1

   * - Buffers
     - Alternate by
     - Written by
     - Read by
   * - raw cost 0 and 1
     - pair
     - ``cost_input``
     - upward pass
   * - upward result 0 and 1
     - pair
     - upward pass
     - downward pass
   * - edge list 0 and 1
     - tile
     - ``luma_input``
     - tree builder
   * - tree order 0 and 1
     - tile
     - tree builder
     - both passes
   * - winner 0 and 1
     - tile
     - winner selection
     - ``disparity_output``

The upward accumulator and the downward cost memory are single, because each serves one pass at a time and every
entry is written before it is read within that pass.

Release on last read
--------------------

Two hand-overs have only a few cycles to spare, both because pixel 0 is the root. The upward pass reads the root
last, while the costs of the pair after next write into the same raw cost buffer in raster order, pixel 0 first.
Likewise the downward pass reads breadth-first position 255 last, while the upward pass of the pair after next writes
position 255 first into the same upward result buffer. Each buffer is therefore released to its next writer in the
cycle of its last read, and not at the end of the pass. The legal start offsets that follow from this are given in the
aggregation section.

Sharing the tree order buffer
-----------------------------

A pass reads the tree order once per node, which is every other cycle, because the two slices of a pair share each
node. The upward pass of pair k and the downward pass of pair k-1 read the same tree order buffer, so together they
fill its single port, each on its own cycles. The winner buffer is full in the same way, because the downward pass
reads and rewrites the winner entry of one pixel for every node.

The passes stay on opposite cycles only if every upward pass starts in the same phase. The core therefore keeps a
free-running phase bit and accepts the last cost beat of each pair in one phase only. A last beat offered in the
other phase is refused for that cycle and accepted in the next. Once it is aligned, a stream without gaps always
brings these beats in the accepting phase and loses nothing. A gap of an odd number of cycles moves the stream to the
other phase, which costs one more cycle at the end of that pair. Without the rule, a single one-cycle gap in the cost
stream would make both passes read the tree order buffer in the same cycles.

Late trees and draining
-----------------------

The schedule never waits for the next tile's data, so the last tile drains when the input stops. If a tree is late
because its luma came too late, the upward pass waits for it. The cost stream goes on into the free raw cost buffer
until both raw cost buffers are full, and ``cost_ready`` then falls. This delays the last cost beat of the tile, but
the latency counted from that beat stays LAT. The output has no ready, so the left-right check must take every burst.


Arithmetic
==========

Costs and similarity
--------------------

Raw costs C are 8 bits, and aggregated costs are 16 bits. The similarity of an edge of weight w is s(w), entry w of a
table of 32 8-bit values, read as s/256. After reset the table holds s(w) = 255 - 8w, from 255 for neighbours of equal
luma down to 7 for w = 31. The weighted product of a similarity s and a cost x is

::

   wp(s, x) = floor((s * x + 128 * r) / 256)

where r is 0 in the base design. ECO A sets r to 1, so that products round to nearest instead of truncating. ECO C
makes r a setting of each tile: software writes it to CONTROL.ROUNDING, and a tile uses the rounding of the commit
whose table it uses, 1 after reset. A formal
proof shows that the ``weighted_product`` module gives exactly this value for every s and x and both values of r
(``make formal-exact``, 13 s on commit ``8ea4760``, run record *Formal proof that no saturation clip rises*).

Passes
------

For a node v with parent p, and with w_v the weight of the edge between them, the passes compute

::

   U(v)    = C(v) + sum over the children c of v of wp(s(w_c), U(c))
   D(root) = U(root)
   D(v)    = U(v) + wp(s(w_v), max(0, D(p) - wp(s(w_v), U(v))))

separately for every disparity. Every addition saturates at 65,535, and the saturating adder keeps its carry out as a
named ``clip`` net. Because every term is non-negative, saturating addition stays associative, so the order of the
children does not change U.

Both passes must use one table for a whole tile. The upward pass copies the table when it starts the first pair of a
tile, and the downward pass copies the upward pass's copy when it starts the first pair of the same tile. The
difference matters. Take a tree of two nodes, a root with C = 0 and a child with C = 100, joined by an edge whose
similarity is changed from 255 to 128 between the passes. The upward pass gives U(root) = wp(255, 100) = 99, and the
downward pass with the new table gives D(child) = 100 + wp(128, 99 - 50) = 124. Either table alone gives 100.

In the ECO C revision the rounding travels with the table and each pass copies it with its own table, so a tile uses
one rounding in both passes and in every product, as given under ECO C below.

Winner
------

For each pixel the winner selection compares D over the 96 disparities. The best cost is the lowest. The disparity
is the lowest d that has the best cost. The second cost is the lowest over the other 95 disparities, and it equals the
best when two disparities tie. The margin is min(second - best, 511). Disparity d is lane d mod 8 of slice d / 8.

Saturation bound
----------------

No addition in either pass can clip with 8-bit costs on a 256-node tile. We keep the saturation logic anyway, as the
requirements ask. Let T(v) be the sum of the raw costs in the subtree of v, and T = T(root) the tile total, which is
at most 256 x 255 = 65,280.

1. wp(s, x) <= x for every s <= 255 and x >= 0, with r = 0 or 1, because s x + 128 r <= 255 x + 128 < 256 (x + 1).
2. U(v) <= T(v). This holds at the leaves, and for an inner node
   U(v) = C(v) + sum wp(s(w_c), U(c)) <= C(v) + sum T(c) = T(v).
   Every partial sum of the upward pass is at most U(v), so U(v) <= 65,280 and no upward addition clips.
3. The clamp at 0 never acts. U(p) contains wp(s(w_v), U(v)) as one of its non-negative terms, and D(p) >= U(p),
   so D(p) - wp(s(w_v), U(v)) >= 0.
4. Let R(v) = D(p) - wp(s(w_v), U(v)), the part of the parent's cost that is handed down to v. Removing the term of
   v from U(p) leaves C(p) and the products of the other children, so by steps 1 and 2
   U(p) - wp(s(w_v), U(v)) <= T(p) - T(v). For a child of the root, D(p) = U(p), so R(v) <= T - T(v). For a deeper
   node, D(p) <= U(p) + R(p) by steps 1 and 3, and R(p) <= T - T(p) by induction from the root, so
   R(v) <= T(p) - T(v) + T - T(p) = T - T(v).
5. Hence D(v) <= U(v) + R(v) <= T(v) + T - T(v) = T <= 65,280.

Every sum in both passes therefore stays at or below 65,280, and D(v) stays below 65,535 with 255 to spare. The only
property of the weighted product that the proof uses is step 1, so it holds with ECO A's rounding too. As a consequence no clip rises on a sum
that belongs to a node, with these widths. The adders also add the lanes' leftover values before a pass's first node
and after its last, where a clip can rise after a core reset, so ECO B takes each clip only in the stages in which
its sum belongs to a node. The formal proofs of this property (``make formal``) are the written reason for excluding
the saturation logic from coverage and mutants.

The pass loop
-------------

A child can issue two cycles after its parent, so each pass has a loop through its own lane that must close in two
cycles: the weighted product, the bypass of a value still in flight and the saturating add. Every signal that enters
the loop is registered. The similarity, the raw or upward cost and the memory data arrive from pipeline registers, and
the bypass selects are decoded from the tree order one node ahead, because the parent of every node is known before
the node issues. The loop then holds only the 8x16 multiply, two adds and the saturation multiplexer of one lane.

Breadth-first order puts the children of a node next to each other. The upward pass sums a sibling group in a
register and writes the upward accumulator once per group. The downward pass reads the parent's cost once per sibling
group and writes each node that has children. So every single-port memory sees at most two accesses per node in each
pass of 512 cycles.


Tree builder
============

Edges and weights
-----------------

Pixels are numbered in raster order within the tile, p = 16 row + column. Every pixel with column > 0 has a left edge
to p - 1, and every pixel with row > 0 has an upper edge to p - 16, which makes 480 edges. The weight of the edge
between pixels a and b is w = min(abs(Y(a) - Y(b)), 31) on the 8-bit luma Y. Edge e = 2p + direction is the left
edge of p for direction 0 and its upper edge for direction 1.

``luma_input`` pushes the edges in raster order of their later pixel, the left edge of a pixel before its upper edge,
each onto the list of its weight. Each list is last in, first out.

Spanning tree
-------------

Kruskal's algorithm takes the buckets in ascending weight from 0 to 31, and each list from its head, so the last edge
pushed is taken first. An edge is accepted when its two pixels are in different sets, and the builder stops after 255
accepted edges. With equal weights the spanning tree is not unique, so this order is part of the function, and the
reference model follows it.

Union-find keeps a root label and a link to the next member of the set for every node, four nodes to a 64-bit word of
the union-find memory, with a root flag register for each node. The entry of a root holds its set size. A union
relabels the smaller set by walking its member list. A find is one read, and the relabeling over a whole tile takes
at most (256 / 2) log2 256 = 1,024 steps. Which set is relabeled does not change which edges are accepted.

Breadth-first order
-------------------

The tree is rooted at pixel 0. The walk uses the tree order buffer as its queue. For each node taken from the queue,
its neighbours are examined in the order up (p - 16), left (p - 1), right (p + 1) and down (p + 16), and every
neighbour that is joined to it by a tree edge and is not its parent is appended. Position 0 holds the root. The root
has at most two children and every other node at most three.

Each entry of the tree order buffer is a 32-bit word, addressed by breadth-first position.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 7:0
     - node (pixel index)
   * - 15:8
     - parent pixel (0 for the root)
   * - 20:16
     - weight of the edge to the parent (0 for the root)
   * - 24
     - first child: the node comes first among its siblings in breadth-first order (1 for the root)
   * - 25
     - last child: the node comes last among its siblings (1 for the root)
   * - 26
     - the node has at least one child
   * - 27
     - root
   * - 31:28
     - 0

Timing
------

Kruskal cannot start before the last luma beat of a tile, because a weight-0 edge can come from pixel 255. Its time
depends on the tile, and the walk that follows takes a fixed 512 cycles. The worst case B_MAX, the number of cycles
from the last luma beat of a tile to its finished tree when the builder is idle at that beat, is derived with the
builder's own description below, together with a tile that reaches it. The tree edge flags are kept twice, so the walk
of one tile overlaps Kruskal of the next, and the builder needs less than P cycles per tile.

The sequencer decides the start of a tile's first pair in the cycle of that pair's last cost beat, 511 cycles after
the tile's first cost beat at full rate, so the tree must be finished at an edge before the one that accepts that
beat. A tile's last luma beat must therefore come at least B_MAX - 510 cycles before its first cost beat. The
interface states this as the luma lead rule. A source that is later stalls the cost stream but never changes the
latency.

Worked example
--------------

The rules are easiest to follow on a small grid. This example uses a 3x3 grid with the same rules, so the upper
neighbour is p - 3 here instead of p - 16.

::

   pixel (luma)                 edge weights

   0 (20)   1 (20)   2 (50)     0 ---0--- 1 --30--- 2
   3 (20)   4 (20)   5 (52)     |         |         |
   6 (21)   7 (60)   8 (57)     0         0         2
                                |         |         |
                                3 ---0--- 4 --31--- 5
                                |         |         |
                                1         31        5
                                |         |         |
                                6 --31--- 7 ---3--- 8

The pushes in raster order fill these buckets, head first:

.. list-table::
   :header-rows: 1

   * - Weight
     - List, head first
   * - 0
     - (1,4), (3,4), (0,3), (0,1)
   * - 1
     - (3,6)
   * - 2
     - (2,5)
   * - 3
     - (7,8)
   * - 5
     - (5,8)
   * - 30
     - (1,2)
   * - 31
     - (4,7), (6,7), (4,5)

Kruskal accepts (1,4), (3,4) and (0,3) from bucket 0 and then rejects (0,1), because pixels 0 and 1 are already
joined through 3 and 4. Had the list been taken first in, first out, (0,1) would be in the tree and (1,4) out. It
then accepts (3,6), (2,5), (7,8), (5,8) and (1,2), which makes eight edges, and stops before bucket 31. The walk from
pixel 0 gives this order:

.. list-table::
   :header-rows: 1

   * - Position
     - Node
     - Parent
     - Weight
     - First, last, has child
   * - 0
     - 0
     - 0
     - 0
     - 1, 1, 1
   * - 1
     - 3
     - 0
     - 0
     - 1, 1, 1
   * - 2
     - 4
     - 3
     - 0
     - 1, 0, 1
   * - 3
     - 6
     - 3
     - 1
     - 0, 1, 0
   * - 4
     - 1
     - 4
     - 0
     - 1, 1, 1
   * - 5
     - 2
     - 1
     - 30
     - 1, 1, 1
   * - 6
     - 5
     - 2
     - 2
     - 1, 1, 1
   * - 7
     - 8
     - 5
     - 5
     - 1, 1, 1
   * - 8
     - 7
     - 8
     - 3
     - 1, 1, 0

Nodes 4 and 6 form a sibling group under 3. With the reset table and the costs C = 40, 10, 0, 30, 20, 50, 60, 0, 10
for pixels 0 to 8 at one disparity, the upward pass gives U(1) = 10 + wp(15, 54) = 13, U(4) = 20 + wp(255, 13) = 32 and
U(3) = 30 + wp(255, 32) + wp(247, 60) = 30 + 31 + 57 = 118, and U(root) = 157. The downward pass gives
D(3) = 118 + wp(255, 157 - wp(255, 118)) = 118 + wp(255, 40) = 157. Across the weak edge (1,2), with s(30) = 15,
little passes in either direction: D(2) = 63 against U(2) = 54.

.. include:: spec/tree_builder.rst


Aggregation core
================

The aggregation core takes the cost stream, runs both passes over each pair, selects the winners and sends the
bursts. Its structure, the pipelines and loops of the passes, the start offsets that the hand-overs allow and the
latency LAT are described below.

.. include:: spec/aggregation.rst


Memories
========

All thirteen memories are the ASAP7 platform's fake macros, each behind a wrapper named by its use, with the macro as
instance ``u_macro`` inside. The shipped model of the union-find register file has the wrong ports, so we wrote our
own. The timing views of all macros exist at the typical corner only, so they carry a 10% derate, and every figure
that depends on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 24 20 16 14 26

   * - Instance
     - Macro
     - Words x bits
     - Size (um)
     - Content
   * - ``u_raw_cost_0``, ``_1``
     - fakeram_256x128
     - 256 x 128
     - 16.72 x 84
     - the 16 raw costs of a pixel for one slice pair
   * - ``u_upward_result_0``, ``_1``
     - fakeram7_256x256
     - 256 x 256
     - 33.25 x 84
     - U of a node for both slices of a pair
   * - ``u_upward_accum``
     - fakeram7_256x256
     - 256 x 256
     - 33.25 x 84
     - the summed children of a node
   * - ``u_downward_cost``
     - fakeram7_256x256
     - 256 x 256
     - 33.25 x 84
     - D of a node, for its children
   * - ``u_tree_order_0``, ``_1``
     - fakeram7_256x32
     - 256 x 32
     - 8.36 x 42
     - node, parent, weight and flags in breadth-first order
   * - ``u_edge_list_0``, ``_1``
     - fakeram7_256x32
     - 256 x 32
     - 8.36 x 42
     - each pixel's left and upper edge, weight and bucket link
   * - ``u_union_find``
     - fakeregfile_64x64
     - 64 x 64, 1R1W
     - 8.36 x 28
     - root label and member link of four nodes
   * - ``u_winner_0``, ``_1``
     - fakeram_256x64
     - 256 x 64
     - 16.72 x 42
     - lowest and second cost and the disparity of a pixel

Together the macros cover 17,024 um2. The single-port macros take one access per cycle, return read data in the cycle
after the access (clock to output about 0.22 ns at the typical corner), need 50 ps of setup and hold on their inputs
and have no write mask. The union-find file has separate read and write ports on one clock and a write mask. A read
of an address that is written in the same cycle returns the old data. No design behaviour relies on write-through.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Period in func mode
     - Period in shift mode
     - Uncertainty (setup, hold)
   * - ``clk``
     - core, streams
     - 1.122 ns (891 MHz)
     - 10 ns
     - 35 ps, 8 ps
   * - ``pclk``
     - APB registers
     - 10 ns (100 MHz)
     - 10 ns
     - 35 ps, 8 ps

The two clocks are asynchronous. Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at both the slow and
the fast corner. The block has two modes. In ``func`` the clocks run as above. In ``shift``, ``scan_en`` and
``scan_mode`` are 1 and both clocks come from the tester at 100 MHz.

Scan uses the kit's SDFH flip-flops in eight chains. Chains 0 to 6 hold the ``clk`` domain and chain 7 the ``pclk``
domain, so no chain crosses clocks. The kit's scan flip-flop has only an inverting output, so the chains invert. The
flip-flops are swapped and stitched by the layout scripts, and the RTL has only the scan ports. In scan mode the two
reset synchronizers are bypassed towards the units and the ready outputs, and every clock gate is opened by its test
input. The crossings take each synchronizer's output without the bypass, because a reset pin that reached the other
clock's domain through a crossing's gate could not be timed in shift mode.

Clock gates (the kit's ICG cell behind a wrapper) stop the tree builder, the passes and the output when they are idle.


Resets
======

Each domain has its own reset, ``rst_n`` for ``clk`` and ``presetn`` for ``pclk``, both active low. Each passes
through a reset synchronizer that asserts asynchronously and releases on its own clock after two flip-flops
(``u_core_reset_sync`` and ``u_apb_reset_sync``). These two are the block's only reset synchronizers. Each has two
outputs. In scan mode ``reset`` is replaced by the inverted pin, while ``reset_unbypassed`` has no bypass and always
comes from the second flip-flop. In functional use (``scan_mode`` at 0) the two are the same signal.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Signal at the top
     - Output
     - Drives
   * - ``core_reset`` (``reset_active_async``)
     - ``u_core_reset_sync.reset``
     - the reset pipeline to the units (``builder_reset``, ``aggregation_reset``, ``crossing_reset``),
       ``cost_ready`` and ``luma_ready``
   * - ``core_reset_unbypassed``
     - ``u_core_reset_sync.reset_unbypassed``
     - the gate of the table acknowledge
   * - ``apb_reset_sync`` (``apb_reset_active_async``)
     - ``u_apb_reset_sync.reset``
     - the registered APB reset ``apb_reset``, and ``apb_pready``
   * - ``apb_reset_unbypassed``
     - ``u_apb_reset_sync.reset_unbypassed``
     - the gate of the table request, and the synchronizer that carries the APB reset into ``clk``

The APB reset reaches the ``clk`` domain only as data, through a plain two-flop synchronizer without a reset
(``u_status_crossing.u_apb_reset_clk_sync``). Its output ``apb_reset_clk`` clears the tree request, as given under
Crossing recovery, and drives nothing else. All other flip-flops reset synchronously from a synchronized reset, or not
at all, because ASAP7 has no scan flip-flop with an asynchronous reset. The core's synchronized reset may be pipelined
on its way to the units.

A gated flip-flop with a synchronous reset sees no edge while its gate is closed, and the idle sequencer closes every
gate. Each clock gate is therefore held open while its domain's reset is asserted. ``cost_ready`` and ``luma_ready``
fall with the asynchronous reset itself, because a ready taken straight from a synchronously reset flip-flop would
still accept one beat after the reset asserts. ``apb_pready`` is held low during an APB reset in the same way. The
unbypassed outputs of the core and APB synchronizers hold at 0 the table's request and acknowledge on their way out
of the domain, as given under Crossing recovery.

Minimum lengths
---------------

``rst_n`` must stay low for at least 16 ``clk`` cycles, and ``presetn`` for at least 4 ``pclk`` cycles, with both
clocks running. In the core the reset has to pass the pipeline of the synchronized reset, open the clock gates, whose
latches follow their enable only while the clock is low, and then reach every gated flip-flop on one more edge. The
depth of the reset pipeline plus these two cycles must not exceed 16. In the APB domain the two-flop synchronizer
releases last, and the acknowledge of a table commit that was in flight must return to 0 through its own synchronizer
(the core drops it within four core cycles of the fall of ``presetn``, and the APB side sees that two ``pclk`` edges
later), which fits within four cycles. An APB reset also ends a tree handshake. The APB reset synchronized into
``clk`` drops the tree request at the third or fourth ``clk`` edge after ``presetn`` falls, which is within 4.5 ns and
so before the second ``pclk`` edge after the fall. The acknowledge follows the request to 0 by the fourth ``pclk``
edge after the fall, and the core sees that within three more ``clk`` edges. The tree handshake is therefore idle
before the clear of the request releases, two to three ``clk`` edges after the second ``pclk`` edge after ``presetn``
rises, which with the minimum length is the sixth ``pclk`` edge after the fall or later.

These lengths and the edge counts under Crossing recovery are derived at the block's clocks, 891 MHz and 100 MHz.
With ``clk`` slower than that, ``presetn`` must also stay low for at least three ``clk`` cycles, or the two-flop
synchronizer into ``clk`` can miss the APB reset, and a tree that finishes just after the reset then shows. With
``clk`` at 10 MHz and ``pclk`` at 100 MHz, four ``pclk`` cycles are less than one ``clk`` cycle, and the reset
crossing bench sees a tree at the first ``clk`` edge after the second ``pclk`` edge after the rise show in 3 of 100
trials (run record *Reset crossings*, section Second round of the reset crossing bench).

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every tile in flight is discarded and every buffer toggle returns to buffer 0. The pending, upward and downward
       tables return to the reset table, and in the ECO C revision the pending, upward and downward rounding return
       to 1. From the moment ``rst_n`` falls the table acknowledge crosses to the APB side as 0. In the ECO B
       revision the saturation flags cross ungated and are cleared at the second ``clk`` edge after the fall, so a
       saturation from before the reset can still set SATURATION. The tree request is left alone, so a tree that
       finished before ``rst_n`` fell still shows in TREE_CYCLES, and a tree that had not finished by then never
       shows. The APB registers otherwise keep their values. A commit whose request is still raised when the core
       reset ends is carried out then, and any other commit is lost. The streams restart at the first beat of a tile.
   * - ``presetn`` alone
     - The APB registers return to their reset values, TREE_CYCLES to 0, and COMMIT_BUSY clears while ``clk`` runs.
       From the moment ``presetn`` falls the table request crosses to the core as 0, so the core takes an interrupted
       commit only if its synchronizer has already taken the request. The core keeps its pending table, which holds
       either the table before the commit or the committed one, never a mix. In the ECO C revision ROUNDING returns
       to 1 and the core keeps its pending rounding, which holds the rounding before the commit or the committed one
       except with ``clk`` stopped, as given under Crossing recovery. The tree request is cleared in the core from
       the third or fourth ``clk`` edge after ``presetn`` falls until two to three ``clk`` edges after the second
       ``pclk`` edge after it rises. A pending tree update is therefore dropped, and a tree that finishes while
       ``presetn`` is low, or before that clear has released, never shows. The streams are not disturbed.
   * - both
     - Everything returns to its reset value, from any state, when the two resets fall at the same instant or
       overlap in either order, each at least at its minimum length.

Crossing recovery
-----------------

A crossing must recover when only one of its sides is reset, and from any state when both are. Two rules make that work.
First, held data on the sending side of a crossing (the held table and the held tree word ``tree_status``) has no reset,
so it never changes while the other side may still be copying it. Second, the table request and the table acknowledge
are 0 towards the other side while their own side is in reset, so the other side never acts on what they held before
that reset took effect. Each is ANDed with the inverse of its own domain's unbypassed reset synchronizer output
(``apb_reset_unbypassed`` on the APB side, ``core_reset_unbypassed`` in the core), and therefore crosses as 0 from the
moment its reset pin falls, and not only from the second edge after, when the synchronous reset reaches the register
that drives it. In functional use they equal the outputs that hold the ready outputs low, and in scan mode they keep
each reset pin out of the other domain. The receiving side acts only on a signal at 1, so these resets can only lower
what the other side sees. The tree handshake and ECO B's clear request and saturation flags cross ungated, because a
tree that finished before a core reset must still show, a clear must reach the core, and a flag held when ``rst_n``
falls records a saturation that did happen. The paragraphs below give how each of them recovers.

For the table commit, a core reset clears the core side of the four-phase handshake. The acknowledge crosses as 0
during the core reset, so the APB side keeps its request up unless its synchronizer had already taken the acknowledge
before ``rst_n`` fell. If the request is still up when the core reset ends, the core side sees it, copies the held
table and acknowledges. If the APB side had already dropped the request, it sees the acknowledge fall and finishes,
and that commit is lost with the core's pending table.

An APB reset holds the request at 0 towards the core from the moment ``presetn`` falls, and clears the request
register at the second ``pclk`` edge after the fall. A core side whose synchronizer has already taken the request
copies the held table, which is still stable, at the third ``clk`` edge after the fall at the latest: one edge for a
first stage that took the falling request, one for the second stage and one for the copy. This holds also for a core
that leaves reset in those cycles. The handshake then returns to idle. A core side that has not taken the request
never sees that commit, and software commits again.

ECO C's rounding breaks the first rule, because the core copies ROUNDING itself and ROUNDING returns to 1 at the
second ``pclk`` edge after ``presetn`` falls, more than one ``pclk`` cycle after the fall. With ``clk`` running the
core's last possible copy comes long before that, so the pending rounding is the rounding before the commit or the
committed one, as the pending table is. Only when ``clk`` stops after the core's synchronizer has taken the request
and before the core's copy, and does not run again until ROUNDING has returned to 1, does the core copy 1 with the
committed table. If the copy edge meets the change of ROUNDING, the bit settles to 0 or 1.

The tree statistics cross by the handshake given under Clock-domain crossings. The core raises the tree request only
at a ``clk`` edge at which ``tree_done`` is 1 and ``crossing_reset`` is 0. This is the same registered core reset
that clears ``tree_count``, so the trees that show around the fall of ``rst_n`` are the same trees that the count
takes. A tree that finished before the core reset reached the crossing completes its handshake during the reset, and
TREE_CYCLES takes its value as it would without the reset. A tree that had not finished when ``rst_n`` fell never
shows. A core reset raises no request, so it never makes TREE_CYCLES capture, and TREE_CYCLES keeps its value until
the next tree finishes.

The APB reset reaches the tree request as data. ``apb_reset_unbypassed``, which asserts with the fall of ``presetn`` and
releases at the second ``pclk`` edge after ``presetn`` rises, passes through the two-flop synchronizer
``u_apb_reset_clk_sync`` into ``clk``. Its output ``apb_reset_clk``, the clear, therefore asserts two to three ``clk``
edges after ``presetn`` falls, not with the pin, and releases two to three ``clk`` edges after ``apb_reset_unbypassed``
releases. While it is asserted it clears the request at every ``clk`` edge, with priority over a finished tree, so the
request is 0 from the third or fourth ``clk`` edge after the fall until the clear releases. A pending tree update is
therefore dropped, and a tree that finishes while ``presetn`` is low, or before the clear has released, never shows. On
the APB side TREE_CYCLES returns to 0. The acknowledge follows the synchronized request also during the reset, so it
returns to 0 with the dropped request, and a rise that it has followed within the reset is never captured afterwards. A
tree that finishes after the clear has released raises its request after the second ``pclk`` edge after ``presetn``
rises, so its synchronized request rises at the fourth ``pclk`` edge after the rise or later, after the APB side has
left reset at the third, and it shows as usual. After an APB reset TREE_CYCLES stays 0 until the next tree that shows,
whatever core resets follow.

In the ECO B revision the two saturation flags go straight into their synchronizers. They take the passes' reset
``aggregation_reset``, which follows the core reset one ``clk`` edge late, so they are cleared at the second ``clk``
edge after ``rst_n`` falls, at most 2.24 ns after the fall, and stay clear until the core reset ends. Until then a
flag crosses as usual, and a saturation from before the reset can still set SATURATION. At power-up the flags may hold
random values, and SATURATION still comes up 0. The APB side leaves reset at the third ``pclk`` edge after ``presetn``
rises, so SATURATION first takes a synchronized flag at the fourth edge, and that value is the flag as its
synchronizer sampled it at the second edge, at least one ``pclk`` cycle (10 ns) after the rise. With the resets
overlapping in either order ``rst_n`` falls before ``presetn`` rises, so at that sample the flags have been 0 for at
least 7.7 ns, also at the smallest overlap. After both resets only a saturation after the core reset has ended can
set the bit.

The clear request is not gated. It is reset with the APB side's synchronous reset and stays up at least two ``pclk``
cycles, so a clear that an APB reset cuts short has still reached the core, and a random request before the APB reset
at power-up can only hold flags clear that the core reset clears anyway.

When the two resets overlap, the unbypassed outputs of ``u_core_reset_sync`` and ``u_apb_reset_sync`` are asserted
together at some instant, so the table's request and acknowledge are 0 in both directions before either side leaves
reset. The two synchronizer edges and the one register edge of each release then flush the receiving synchronizers,
and each side leaves reset seeing 0 from the other.

The tree request needs an argument of its own, because no gate holds it and a core reset does not clear it. At power-up
it may hold a random value, or a finish that the builder showed before its reset took effect, which can happen up to
the first ``clk`` edge after ``rst_n`` falls, when the core reset reaches ``crossing_reset``. The clear acts at every
``clk`` edge from the third or fourth after ``presetn`` falls until it releases, two to three ``clk`` edges after the
second ``pclk`` edge after ``presetn`` rises. Because each reset falls before the other rises, ``rst_n`` falls before
``presetn`` rises, so that first edge after the fall of ``rst_n`` comes before the clear releases. The clear therefore
acts at that edge or a later one, and clears the request after the last such finish, or at the same edge, where the
clear wins. The request is 0 from the third or fourth ``clk`` edge after ``presetn`` falls until the clear releases,
and after that only a tree that the core builds after its own reset can raise it. The APB side's synchronizer and
acknowledge therefore read 0 by the third and fourth ``pclk`` edges after ``presetn`` falls, before that side leaves
reset, and TREE_CYCLES comes up at 0. The core's synchronized acknowledge follows within three ``clk`` edges, long
before the clear releases, so the first tree after the resets starts its handshake from idle.

From a random power-up state, with each reset at its minimum length, falling at the same instant or overlapping in
either order, every register, the core's tables and ECO C's rounding therefore reach their reset values. A reset that
is released before the other is first applied gives neither the shared instant nor the late clear of the tree
request, which is why *Integration notes*, section Resets, asks for both resets at power-up.


Clock-domain crossings
======================

Every crossing has a wrapper, and every path between the domains carries a maximum delay of one core period,
1.122 ns.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Signal
     - From
     - To
     - Scheme
   * - table request
     - ``pclk``
     - ``clk``
     - two-flop synchronizer, 0 from the fall of ``presetn``
   * - held table, 256 bits
     - ``pclk``
     - ``clk``
     - held data, qualified by the synchronized request
   * - ROUNDING, ECO C
     - ``pclk``
     - ``clk``
     - held data, qualified by the synchronized request
   * - table acknowledge
     - ``clk``
     - ``pclk``
     - two-flop synchronizer, 0 from the fall of ``rst_n``
   * - core busy
     - ``clk``
     - ``pclk``
     - two-flop synchronizer of a level
   * - tree request
     - ``clk``
     - ``pclk``
     - two-flop synchronizer, cleared in ``clk`` by the APB reset
   * - tree acknowledge
     - ``pclk``
     - ``clk``
     - two-flop synchronizer
   * - held tree cycles and count, 28 bits
     - ``clk``
     - ``pclk``
     - held data, captured on a rise of the synchronized request
   * - APB reset (``u_apb_reset_sync``, unbypassed output)
     - ``pclk``
     - ``clk``
     - two-flop synchronizer, clears the tree request
   * - ``rst_n``
     - pin
     - ``clk``
     - reset synchronizer, bypassed in scan mode except for the output to the crossings
   * - ``presetn``
     - pin
     - ``pclk``
     - reset synchronizer, bypassed in scan mode except for the output to the crossings

A commit copies the eight SIM_TABLE registers into the held table in the ``pclk`` domain and raises the request. The
core side synchronizes the request, copies the held table into the pending table and raises the acknowledge, which
the APB side synchronizes before it drops the request. The core side then drops the acknowledge, and the APB side
clears COMMIT_BUSY when it sees that. Table writes during a commit change only the SIM_TABLE registers.

The tree statistics cross the other way by a handshake of the same kind. The core raises ``tree_request`` at a ``clk``
edge at which ``tree_done`` is 1 and ``crossing_reset`` is 0, and in the same cycle loads the tree's time and count into
the held word ``tree_status``. It drops the request once the synchronized acknowledge is 1, and the APB reset,
synchronized into ``clk`` as ``apb_reset_clk``, clears it with priority over both. The request crosses ungated. The APB
side's ``tree_acknowledge`` has no reset and follows the synchronized request in every cycle, also during an APB reset.
TREE_CYCLES captures the held word in a cycle in which the synchronized request is 1 and the acknowledge is still 0,
that is on its rise, and only outside an APB reset. Trees finish at least 512 ``clk`` cycles apart, because every walk
takes 512, and the handshake is back at idle about seven ``pclk`` cycles after a tree finishes, so with both clocks
running the held word is still while the APB side captures it. The interface gives what TREE_CYCLES shows when ``pclk``
stops.


Floorplan
=========

Outline
-------

The outline is a rectangle of about 2.5:1, long from west to east, sized so that cells, taps and macros fill 47% of
the core at the start. With about 40,000 cells of 0.13 um2 each (5,200 um2) and 17,024 um2 of macros, the core
needs 22,224 / 0.47 = 47,300 um2, about 345 x 138 um. The final figure comes from the first synthesis and is frozen at
RTL freeze. Routing uses M1 to M7, and nothing goes above M7.

Macro row
---------

All signal pins of a macro lie on one vertical edge in M4, and the macros block M1 to M4. Routing over them uses M5 to
M7, and the only horizontal layer there is M6. The 84 um tall macros cannot be stacked in a 138 um core, so we place
all of them in one row along the south edge, flush with it, in the order of the data flow. A logic band runs along the
north edge, and a channel lies at every edge with macro pins. Each macro faces the channel of the unit that drives
its address, and a bus that must reach a macro from its far side crosses over it on M6. In the LEF the pins are on the
west edge, so a macro that faces east is mirrored about its vertical axis.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 48

   * - West to east
     - Macros
     - Pins face
     - Channel holds
   * - 1
     - ``u_edge_list_0``, ``_1`` and ``u_union_find``, stacked
     - west
     - luma input and tree builder
   * - 2
     - ``u_raw_cost_0``
     - east
     - cost input and the raw cost read multiplexer
   * - 3
     - ``u_raw_cost_1``
     - west
     - (shares the channel of column 2)
   * - 4
     - ``u_tree_order_0``, ``_1``, stacked
     - east
     - upward lanes
   * - 5
     - ``u_upward_accum``
     - west
     - (shares the channel of column 4)
   * - 6
     - ``u_upward_result_0``
     - east
     - upward result write and read multiplexer
   * - 7
     - ``u_upward_result_1``
     - west
     - (shares the channel of column 6)
   * - 8
     - ``u_downward_cost``
     - east
     - downward lanes and winner selection
   * - 9
     - ``u_winner_0``, ``_1``, stacked
     - west
     - (shares the channel of column 8)

Neighbouring columns meet back to back wherever they do not share a channel, which leaves five channels: west of
column 1 and between columns 2 and 3, 4 and 5, 6 and 7, and 8 and 9. A channel is at least 15 um wide, because rows
shorter than that beside a macro get no taps. The macros are 199.9 um wide together, so the row with five channels is
about 275 um long, and about 70 um of the core width is left for the output logic at the east end and for wider
channels. Column 1 is the tallest stack at 112 um, which leaves a north band of 26 um above it against 54 um above the
84 um columns. A first placement and global route decide the channel widths, and the congestion map is read before
any macro moves.

Control, the sequencer and the APB registers sit in the north band, next to the APB and scan pins. The pins follow
the data flow.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - cost and luma streams
   * - east
     - disparity output
   * - north
     - ``clk``, ``rst_n``, APB with ``pclk`` and ``presetn``, scan


Spare cells
-----------

The base holds spare cells, so that a fix found after tape-out can be made in the metal layers alone. They are
placed after the first global placement by ``flow/spare_cells.tcl`` and stay fixed from then on. There are 36
groups of 19 or 20 cells and a flop with its tie cell beside each of the 24 weighted products, 740 cells in all,
about 1.5% of the placed cells.

Each group has one cell of every kind below. Its inputs are tied low to the group's own tie cell, its outputs are
open, and its gates and tie cell are ``dont_touch``, so that no repair resizes, buffers or removes them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Kind
     - Cells
     - Serves
   * - scan flip-flop on ``clk`` (``SDFHx1``), and a second one on ``pclk`` in groups among the APB registers
     - 1 or 2
     - a register of either domain. The flop sits on a free clock leaf and in a scan chain from the start, so a used
       one changes neither the tree nor a chain, and its D input is the only pin that moves.
   * - ``NAND2``, ``NOR2``, ``NAND3``, ``NOR3``
     - 4
     - decodes and enables, such as a register address and its access phase
   * - ``INVx1``, ``INVx2``, ``INVx3``
     - 3
     - polarity, since the scan flop gives only its complement, and a driver for a few loads
   * - ``BUFx2``, ``BUFx4f``
     - 2
     - a long or loaded net
   * - ``AOI21``, ``OAI21``, ``AOI22``, ``OAI22``
     - 4
     - an enable with a reset, and the next state of a register that loads or holds (the kit has no flop with
       enable)
   * - ``AOI221``, ``AO22``
     - 2
     - a two-input mux (the kit has none): ``AO22`` with one of the inverters, or ``AOI221`` with a reset term
   * - ``XOR2``
     - 1
     - a compare or a parity
   * - ``TIEHI``, ``TIELO``
     - 2
     - constants; the tie-low cell also ties the group's inputs

The flop beside each weighted product serves its rounding input, which ECO A has changed once already. A register
that drives that input must sit next to it, because the rounding row's carry ripples through the whole product in
the same cycle. The flop sits on a free ``clk`` leaf and in a scan chain like the others, at the centre of the
product's cells that read the tied input.

The groups are spread by the registers around them. The core is cut into bins 12 um wide and 21.6 um high, and each
bin gets groups in proportion to its registers, with the upward pass, the downward pass and the APB registers and
crossings counted twice, since changes of the aggregation arithmetic and of the registers are the likely ones. A
bin needs 20 registers to count, so the routing channels that hold no logic get no spares. No spare lies within 4
um of a macro or within 8 um of a macro's pin edge, where the pin access and the halo need the room. The groups of a
bin fill a row eastwards from the bin's register centre, a second group two rows above.


Compact derivative
------------------

The compact derivative, level ``tree_aggregator_compact``, is the next stepping in a smaller outline. It has ECO C's
function (ECO A, B and C folded in), the same ports, clocks, 13 macros and L = 8, and is laid out from its own
synthesis by the same flow, with the outline, macro columns, channel widths and spare set as its parameters
(``FLOW_VARIANT=compact``). Its die must stay within 45,100 um2, 85% of the base's 53,061 um2, and that cap takes the
place of the 47% start. The base keeps its outline and 47%.

*Outline.* At 2.5:1 a die of 45,100 um2 is 134.3 um high. With the base's 2.16 um inset, the core takes 481 rows
(129.87 um), and the widest core on the 0.432 um grid that keeps the die within the cap is 331.344 um. The die is
335.664 x 134.190 um, 45,042.8 um2 at 2.501:1. Cells, taps and macros fill 55.7% of the core at the start (6,808 um2
of cells at the size of their scan twins and 17,024 um2 of macros over 43,032 um2), against 47% in the base. The
floorplan check holds the derivative to 56 +/- 1.5% at the start, an aspect of 2.3 to 2.7 and the cap, and the base
still to 47 +/- 1.5%. The pin sides are the base's.

*Bands.* The macros keep their sizes, so the 84 um columns leave a band of 45.9 um to the north, and the two-macro
stacks one of 44.7 um. The base's column 1, two edge lists and the union-find file stacked to 114.4 um, would leave
only 15.5 um over itself in a 129.87 um core, and the released base holds most of the tree builder above that stack.
We therefore take the union-find file out of the stack and stand it alone against the core's west edge, mirrored so
that its pins face east. Channel 0 now lies between the union-find file and the edge lists, so both memories of the
tree builder face it, the tree builder sits in the channel above the 28 um union-find file (101.9 um of free
height) and in the band over the edge lists, and the stream pins stay on the west edge above that file.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 42

   * - West to east
     - Macros
     - Pins face
     - Band above
   * - 0
     - ``u_union_find``, against the west edge
     - east
     - 101.9 um
   * - 1
     - ``u_edge_list_0``, ``_1``, stacked
     - west
     - 44.7 um
   * - 2 to 9
     - as in the base
     - as in the base
     - 45.9 um, 44.7 um over stacks

*Channels.* The columns take 208.2 um and the four back gaps 5.2 um, which leaves 117.9 um for the five channels
(155 um in the base). Each channel must hold the pin access of the macro edges that face it, 4 um an edge (the 2 um
halo and a column of cells), and the cells that take its buses at the pins. The vertical wires are not the limit. In
the routed base the busiest channel used 28% of the M3, M5 and M7 tracks across it at mid-height, so even 20% less
width leaves room. We size the logic from the base's placement, where the cells between the columns below the macro
tops covered the areas below, at 50% density over the 84 um channel height, and give what is left to channel 0.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 16 14 20

   * - Channel
     - Holds
     - Bus bits entering
     - Logic in the base's channel
     - Width from access and logic
     - Width in the floorplan
   * - 0
     - luma input, tree builder
     - 358
     - (the tree builder's home)
     - remainder
     - 26.0 um
   * - 1
     - cost input, raw cost read
     - 534
     - 425 um2
     - 8 + 10.1 um
     - 18.0 um
   * - 2
     - upward lanes
     - 673
     - 878 um2
     - 8 + 20.9 um
     - 26.0 um
   * - 3
     - upward result multiplexers
     - 1,046
     - 533 um2
     - 8 + 12.7 um
     - 21.0 um
   * - 4
     - downward lanes, winner selection
     - 801
     - 738 um2
     - 8 + 17.6 um
     - 27.0 um

Channel 2 is 2.9 um short of its estimate, which raises the local density of the upward lanes to about 58%, and
channel 0 gets 26 um, the rest. The floorplan gives the widths as weights 26, 18, 26, 21 and 27, and columns snap to
the 0.432 um grid. A trial placement and global route of each candidate floorplan judged the widths before they were
fixed (the run record of the compact floorplan). On the routed derivative the tracks used across the channels at
mid-height are 8 to 31% on M3, M5 and M7.

*Spare cells and rounding.* The derivative holds the base's 36 spare groups, 692 cells with eight ``pclk`` flops
(``SPARE_PCLK_FLOPS`` gives the groups with the largest share of ``pclk`` registers one each), and no flop and tie
cell at the weighted products, because its RTL drives every rounding input from a register. The RTL holds one rounding
register for each group of eight products (``upward_round_n``, ``share_round_n`` and ``product_round_n``). The carry
of the rounding row ripples through the whole product in the cycle, so ``flow/rounding_clones.tcl`` clones the
group's register beside each of the 24 products, where the base keeps its spare flop, moves that product's rounding
loads onto the clone and removes the group register. The clones keep the register's data, clock leaf and scan
enable, and join the scan chains at the stitch that follows.

*Port buffers.* Global placement puts each input port's buffer where its loads pull it, and in the gated layout of
release 1.4 it drew the cost stream's capture registers and their port buffers 65 um into the core, so that two cost
inputs had 83 and 95 um of wire from pin to first cell. The hand-off timing model lumps a port's wire at its pin and
then missed the flat timing of those inputs by up to 3.96 ps at SS, beyond the views' 3 ps bound. Before resizing,
``flow/port_buffers.tcl`` therefore moves each input port's buffer of the derivative onto its pin, and legalization
puts it in the nearest free site; the wire beyond it is the buffer's to drive. Every input's first cell then lies
within 36 um of its pin, and the largest correction of a model at a port is 1.3 ps. The base's flow has no such
stage, so its layout and the ECOs' stay as released.

*Power.* The chip's M8 straps cross the derivative's M7 straps at 372 feed points a rail (476 and 442 in the base),
the sign-off's sources for static IR drop.


Power grid
==========

The grid has rails on M1 and M2, straps on M5 and M6, and straps on M7 that carry the block's supply pins, since
nothing may go above M7. The M5 and M6 straps repeat every 5.4 um and the M7 straps every 10.8 um for each net. The
macros' supply pins on M4 join the M5 straps over each macro. The chip feeds the block
where its M8 straps cross the block's M7 straps, and these crossings are the feed points for sign-off.

Static IR drop must stay within 3% of the supply on each rail, measured from those feed points. At the typical
corner, where power is taken, that is 21 mV of 0.7 V. The macros are counted at the powers that the requirements give.

.. list-table::
   :header-rows: 1

   * - Macros
     - Count
     - Power each
     - Power
   * - 256x256
     - 4
     - 3 mW
     - 12 mW
   * - others
     - 9
     - 2 mW
     - 18 mW
   * - total
     - 13
     -
     - 30 mW

The logic's share comes from the activity of the sustained workload on the final netlist. Because the macro views are
typical only, the power and drop figures are estimates.


Power
=====

Each chip carries two blocks and gives them 150 mW together at the typical corner in the sustained workload, so the
compact derivative is held to 75 mW. Sign-off measures it at TT in ``func`` on the final netlist with its extracted
parasitics and the activity of the whole sustained workload run, about 32.6 us with reset, luma lead and drain, and
adds 30 mW for the macros as the table above gives. The base and its ECOs carry no power limit and no gates.

Every fake macro's Liberty charges 1.345 pJ on each edge of a clock pin, whether or not the macro is enabled, which
is 2.40 mW a pin at 891 MHz. The twelve single-port macros have one clock pin each and the union-find file two, 33.6
mW in all, and the macros' other pins add about 2 mW. In release 1.3 that was 35.6 of 85.1 mW, and the standard
cells took 19.5 mW, so the macros' clock pins are where the budget is found.

The compact derivative therefore gates each macro clock pin by its access. A gate opens in a cycle in which its
macro is enabled and in reset, and is opened by ``scan_mode`` like every other clock gate. The enables are the
units' registered chip enables, since the gate's edge leads the macro pin (Clock tree). The edge lists' chip enable
comes late from the union-find's decision, so their gates open on the luma write, the walk's read and the reader's
ownership of the buffer for the whole of Kruskal's algorithm. The union-find file has one gate for each clock, on its
read and write enables. The locked memory models drive read data unknown on every edge without an access, and the
design uses read data only in the cycle after a read, so a closed gate changes nothing that the design uses. Latency
and cycles per pixel are unchanged.

The sustained workload run shows how often each gate opens (enabled and gate-open cycles over the 29,006 cycles after
reset, *Power recovery of the compact derivative*):

.. list-table::
   :header-rows: 1

   * - Macros
     - Enabled
     - Gate open
   * - edge lists
     - 14.3 to 15.3%
     - 29.0 to 29.3%
   * - union-find file, read and write
     - 41.5 and 23.1%
     - 41.5 and 23.1%
   * - raw cost, upward result, winner
     - 42.4%
     - 42.4%
   * - tree order
     - 46.8 to 47.7%
     - 46.8 to 47.8%
   * - upward accumulator, downward cost
     - 52.9%
     - 52.9%

So about 41% of the macro edges remain, and the macros' Liberty power should fall from 35.6 mW to about 14 to 16 mW.
The gates, their buffers and feeders and the delay buffers in front of the register tree add clock power, and the
tree itself loses the macros' old buffers.

.. list-table::
   :header-rows: 1

   * - Compact derivative, TT, ``func``, sustained workload
     - Release 1.3
     - Gated macros
   * - Total
     - 85.1 mW
     - 64.7 mW
   * - Macros, Liberty
     - 35.6 mW
     - 15.8 mW
   * - Macros, added by the limits
     - 30.0 mW
     - 30.0 mW
   * - Standard cells, clock
     - 4.5 mW
     - 3.9 mW
   * - Standard cells, sequential
     - 9.3 mW
     - 9.3 mW
   * - Standard cells, combinational
     - 5.6 mW
     - 5.7 mW
   * - Leakage, in the figures above
     - 1.7 mW
     - 1.7 mW

The standard cells stay at 18.9 to 19.5 mW, three quarters of it in the two passes' registers and the clock tree. The
macros' address nets switch for 0.05 mW and their write data for at most 0.9 mW, most of it on the result memories'
256-bit buses, which come from pipeline registers that load every cycle, so neither is held between accesses. The
figures come from sign-off's power check on release 1.3's compact layout and on the gated layout of release 1.4; the
run record names the runs.


Clock tree
==========

The ``clk`` tree starts at the pin on the north edge, runs as a trunk along the north band and branches down each of
the five channels. The ``pclk`` tree is small and stays in the north band with the APB registers.

Macro inputs need 50 ps of hold at every corner. We meet that by scheduling the macro clock pins early against the
registers that drive them, rather than by adding hold buffers in the channels.

The constraints limit the slew on every clock path to 70 ps, and the tree is built to meet that limit at the slow
corner on every pin of the tree: buffers, clock gates and the clock pins of registers and macros. Sign-off holds the
register clock pins to 60 ps at the typical corner as well. From the typical to the slow corner the output slew of a
clock buffer grows by a factor of 1.33 to 1.6 at leaf loads, so a tree that meets 70 ps at the slow corner has at most
about 53 ps from its cells at the typical corner and leaves room for the wire. A script of our own reads the slew on
every pin of the tree on the final layout at every corner and mode, and fails ``make signoff`` where one is over the
limit. The leaves that ECO B will load are named when the tree is built and keep their margin at the slow corner,
because the tree is frozen for the ECOs.

*Macro clock gates of the compact derivative.* Each gate is an ICGx1, which cannot drive a macro clock pin of 25 fF
within 70 ps (about 390 ps at SS), so it drives a BUFx12f of its own beside the pin, as the ungated pins have. The
clock tree stage takes each gate off the balanced tree and hangs it, with its buffer, on a tap chosen by the macro
pin's arrival through both: the lowest net above the nearest leaf at which the pin comes at least 75 ps before the
earliest register that drives the macro, at SS. Gate and buffer take about 80 ps at SS, and most macros lie 100 to
270 um from the upper tree, so the nearby taps are too late. A gate may therefore also hang on a macro clock root, a
buffer on the clock pin's net beside the tree's root buffer. The gates never tap the tree's root net, which already
spans the die and whose far loads went over the slew limit with the gates' feeders on it. Where even the macro clock
root is late, the register tree starts behind delay buffers, added one at a time until every lead is met. The stage
aims 10 ps earlier than 75 ps, because routing took up to 12 ps of the lead that the placement's estimate gave. The
gates' feeders stand 80 um apart, twice the ungated macros' spacing, and the gates take the tree buffers' LVT, which
together leave two delay buffers on the compact layout, where four were needed without them. A delay buffer delays
the gated register domains more at SS than at FF, and the layout's hold repair, which loads both corners in one
session, pays for the difference with hold buffers, so we keep their number low.

*Hold repair of the compact derivative.* The layout's hold repair aims for 10 ps of hold slack at both corners. In its
stock form it also pads ends that already meet that margin narrowly, and on the compact layout of release 1.5 that put
770 buffers on the read paths out of the accumulator and the first upward result memory, which meet the margin at
every corner without them. These paths are the closest of the macros' read paths, because each memory's clock comes
about 80 ps ahead of the registers that it feeds and its typical view stands in at SS. The compact derivative's repair
at the clock tree and global route therefore works only on the ends that miss the margin, and its layout has 542 hold
buffers in place of 1,601 (run record *Hold repair of the compact derivative*). The base keeps the stock repair,
because its routed database is the start of the ECOs.

The gate's edge leads the macro pin by the gate's and the buffer's delay, so an enable has the period less the lead,
that delay, the gate's setup (about 71 ps at SS) and the uncertainty, about 0.8 ns. Every gate enable is therefore
taken from registers with at most a few gates behind them. The own clock checks find every gate whose output reaches
a macro clock pin and hold it, its buffer and its feeders to the 70 ps slew limit at every corner and mode.


ECOs designed in
================

ECOs A and B are scripts on the routed database, with the macros, pins, power grid and clock tree frozen and at most
600 instances added, resized or moved in each. New flip-flops join existing clock leaves and scan chains. We prepare
both in the base design so that each stays within its limit. ECO C, in the last section, is a change of wiring
only, on ECO B's routed database.

ECO A, rounding
---------------

ECO A rounds every weighted product to nearest, wp = floor((s x + 128) / 256), because truncation biases long tree
paths low. It touches every weighted product, L in the upward pass and 2L in the downward pass, 24 in all. With 600
instances that leaves at most 25 for each product, and it uses the whole limit, so any repair outside the products
must come out of those 25. Each product is its own module, ``weighted_product``, with a
one-bit ``round`` input that every instance ties to 0 in the base. Synthesis keeps each product as its own level and
does not carry the constant into it, so the rounding bit stays a live input of the first reduction level (a full
adder or an XOR in column 7). The layout ECO therefore changes no logic cell: it replaces the tie-low cell on each of
the 29 rounding pins by a tie-high cell in the same place and routes those short nets again. A tie output starts no
timing path, so no repair follows.

In the RTL of the ECO A revision exactly those 24 ``round`` inputs are tied to 1: ``u_product`` of each upward lane,
and ``u_share`` and ``u_product`` of each downward lane. The reference model takes the same bit, so the revision's
cases are written with r = 1, and the aggregation unit testbench's own reference rounds too. These changes are kept as
one patch on the frozen sources. ``make eco-a-source`` applies it to a copy of the sources in ``build/eco/a/src``,
writes the copy's cases from the patched model and points the copy's design description at them, and
``make eco-a-synth`` synthesizes the copy with the base's recipe into ``build/eco/a/syn``.

Rounding changes values and nothing else. The schedule, the pipeline depths, the 12 cycles per pixel and the tile
latency LAT are those of the base. A rounded product is the truncated one or one more, so U and D grow by a few units
along a path, and the output words change, mostly in the margin. The table compares the reference model's output
for the same inputs in both revisions (run record *ECO A, function side*).

.. list-table::
   :header-rows: 1

   * - Case
     - Output words
     - Words that differ
     - Disparities that differ
   * - ``sustained``
     - 2,048
     - 1,751
     - 23
   * - ``random``
     - 1,024
     - 604
     - 47
   * - ``degenerate``
     - 1,792
     - 367
     - 19
   * - ``saturation``
     - 768
     - 236
     - 0
   * - ``table_switch``
     - 1,536
     - 1,137
     - 5
   * - ``builder_worst``
     - 768
     - 655
     - 8
   * - ``short``
     - 512
     - 440
     - 7
   * - ``margins``
     - 1,280
     - 349
     - 0

No sum that belongs to a node can clip in the ECO A revision either, because step 1 of the saturation bound holds for
r = 1. The largest sum of the cases grows from 62,489 to 62,500 (D in the ``saturation`` case) and stays below the
bound of 65,280. The formal proofs of the bound pass on the rounded lanes, and a cover shows that every product of both
lanes rounds up where truncation would not (``make eco-a-formal``).

ECO B, saturation status
------------------------

ECO B adds a sticky saturation bit, set when any saturating add of either pass clips, read over APB and cleared by
writing 1, with its synchronizers. The base design keeps the carry out of every saturating adder as a named ``clip``
net and reserves STATUS bit 8, which reads 0. It holds no OR of the clips, because that would be logic without a load.

ECO B brings each clip out of its lane, and the pass takes it only while its adder works on a node: the upward cost
adder in stages 6 and 7, and the upward group adder and the downward cost adder in stages 8 and 9. In the first
node's slot stages 8 and 9 hold no node, and outside a pass the adders add what the lanes held before it, which can
clip after a core reset. As shown under the saturation bound, no clip taken this way can rise with 8-bit costs on a
256-node tile. The upward cost clips settle late in their cycle, and a flag fed by them in the same cycle missed
setup by 66 ps on the routed base (*ECO dry count on the first routed layout*, section ECO B). Each group of four
lanes' cost clips is therefore registered once, and the upward group clips and the downward clips reach their flags
in the same cycle.

Each pass's qualified clip sets its flag, which holds until the core sees a clear. The flags cross to ``pclk``
through two-flop synchronizers and set SATURATION, STATUS bit 8. A write of 1 to the bit clears it at once and raises
a clear request. The core synchronizes the request, holds both flags clear while it sees it (a clip in the same
cycle still sets its flag), and the synchronized request returns as the acknowledge through a synchronizer into
``pclk``. The request falls when the acknowledge arrives, and a later write wins over the acknowledge. No
synchronized flag can set SATURATION while the request, the request one cycle late or the acknowledge is 1, because
until then a synchronized flag may be older than the write. We need the late copy of the request for a write that
arrives while the previous acknowledge is still 1. Its request then lasts one cycle, and the new acknowledge rises
only two cycles later, so without the copy SATURATION could be set in between by a flag that the write was meant to
clear. The interface gives the cycles of the handshake and the outcome of each case.

.. list-table::
   :header-rows: 1
   :widths: 42 8 8 42

   * - Register
     - Clock
     - Reset
     - Next state
   * - ``u_aggregation_core.u_upward_pass.cost_clip_stage[g]``, g = 0, 1
     - ``clk``
     - core
     - a cost clip of lanes 4g to 4g + 3 while stage 6 or 7 holds a node
   * - ``u_saturation_status.upward_flag``, ``downward_flag``
     - ``clk``
     - core
     - the pass's qualified clip, or the flag while the clear is not seen
   * - ``u_saturation_status.u_clear_sync`` (two stages)
     - ``clk``
     - none
     - the clear request
   * - ``u_saturation_status.u_upward_flag_sync``, ``u_downward_flag_sync`` (two stages each)
     - ``pclk``
     - none
     - the flag
   * - ``u_saturation_status.u_clear_acknowledge_sync`` (two stages)
     - ``pclk``
     - none
     - the synchronized clear request, which is the acknowledge
   * - ``u_saturation_status.clear_request``
     - ``pclk``
     - APB
     - 1 on a write of 1 to SATURATION, else 0 once the acknowledge is 1
   * - ``u_saturation_status.clear_request_delayed``
     - ``pclk``
     - APB
     - the request one cycle late
   * - ``u_saturation_status.saturation``
     - ``pclk``
     - APB
     - 0 on a write of 1, else 1 once a synchronized flag is 1 while no clear is pending

The flags take the passes' reset and enter their synchronizers ungated, as given under Crossing recovery. The three
new crossings end in two-flop synchronizers: each flag into ``pclk``, the clear request into ``clk``, and the
synchronized request back into ``pclk``. The 15 new flip-flops join existing leaves of both clock trees, and scan
chain 7 for the nine ``pclk`` flip-flops and chains 0 to 6 for the six others.

ECO C, selectable rounding
--------------------------

ECO C lets software choose between the rounding of ECO A and the truncation of the base, so that the choice does
not wait for a new mask. CONTROL bit 1, ROUNDING, holds the choice, 1 to round to nearest and 0 to truncate, and
resets to 1, so a block that software never configures behaves as ECO A and ECO B. The revision contains ECO B.

ROUNDING is taken only by a commit, in the cycle in which the SIM_TABLE registers are copied into the held table,
and it then goes the same way as the table. The core side of the table crossing loads a pending rounding together
with the pending table, the upward pass copies it together with its table when it starts a tile's first pair, and
the downward pass copies the upward pass's copy together with its own table. Every ``round`` input of the weighted
products of a pass comes from that pass's copy, through the delay registers below: ``u_product`` in each upward
lane, and ``u_share`` and ``u_product`` in each downward lane. The interface gives the rule from the software side.

.. list-table::
   :header-rows: 1
   :widths: 42 8 8 42

   * - Register
     - Clock
     - Reset
     - Next state
   * - ``u_apb_registers.rounding``
     - ``pclk``
     - APB, to 1
     - bit 1 of the write data on a commit
   * - ``u_table_crossing.pending_rounding``
     - ``clk``
     - core, to 1
     - ``u_apb_registers.rounding`` in the cycle in which the pending table is loaded
   * - ``u_aggregation_core.u_upward_pass.upward_rounding``
     - ``clk``
     - core, to 1
     - the pending rounding in the cycle in which the upward pass copies the pending table
   * - ``u_aggregation_core.u_downward_pass.downward_rounding``
     - ``clk``
     - core, to 1
     - the upward pass's copy in the cycle in which the downward pass copies the upward pass's table

The two pass copies sit on the free ``clk`` and not on their pass's gated clock, because the spare flip-flops of
the layout sit on free clock leaves. They take their enables from the pass's stage registers, which hold still while
the gate is closed. The register and the crossing add one bit beside the held table, under the same request, and
ROUNDING stays still while the request is high, because no commit can complete while COMMIT_BUSY is 1.

The passes read the rounding later than they look up the table. A pass copies the rounding when the tile's first
node is in stage 1, but the downward shares read it in stages 5 and 6 and the products of both passes in stages 7
and 8. With passes 512 cycles apart, the last nodes of the tile before are still in those stages when the copy
changes, so the copy would reach the end of that tile. Each pass therefore sends its copy through registers on the
free ``clk``, one a cycle, as the node moves through its stages: five registers for the upward products and the
downward remainders' products (stage 1 to stage 7), three for the downward shares (stage 1 to stage 5). The node
pipeline never stalls while it holds a node, so every product of a tile uses the tile's rounding, also when the tile
follows one with the other rounding at full rate. The last register before each product holds the complement, so
that the inverting output of the layout's scan flop drives the products directly: the rounding row's carry ripples
through the whole product in the same cycle, and a gate after the flop left no setup margin.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Register
     - Feeds
   * - ``u_aggregation_core.u_upward_pass.upward_rounding_delay[3:0]``, ``upward_round_n``
     - ``upward_round_n`` inverted: ``round`` of ``u_product`` in every upward lane
   * - ``u_aggregation_core.u_downward_pass.downward_rounding_delay[3:0]``, ``share_round_n``,
       ``product_round_n``
     - ``share_round_n`` (after delay bit 1) inverted: ``round`` of ``u_share``; ``product_round_n`` (after delay
       bit 3) inverted: ``round`` of ``u_product``, in every downward lane

Rounding changes values and nothing else, as in ECO A. The schedule, LAT and the 12 cycles per pixel are unchanged.
The saturation bound holds for either rounding, since its step 1 holds for r = 0 and r = 1. The reference model takes
the rounding of each tile, with 1 as its default, and the cases give every tile's words under both roundings
(``disp.hex`` rounded and ``disp_truncated.hex`` truncated, and ``disp_alt_truncated.hex`` beside ``disp_alt.hex``
where a case has a second table). The changes to the RTL, the model and the case generator are kept as one patch
on ECO B's sources, and the layout change is described in *ECO patches*, section ECO C.
