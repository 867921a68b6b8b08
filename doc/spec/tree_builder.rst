Builder design
--------------

The builder is one unit, ``tree_builder``, which the top instantiates once. It holds ``luma_input``, which takes the
luma and writes the edge lists, ``bucket_reader``, which walks the edge lists in Kruskal's order, ``union_find_unit``,
which runs Kruskal's algorithm on the union-find memory, and ``breadth_first_walk``, which writes the tree order
buffer. A tile goes through these in order. Tiles use the edge list buffers, the two copies of the tree edge flags and
the tree order buffers by one running toggle that starts at buffer 0 after reset, so tile n always uses buffer
n mod 2 of each.

An edge list buffer belongs to ``luma_input`` until the tile's last pixel is written. It then belongs to Kruskal's
algorithm and after that to the walk, which reads the edge weights from it. It is released when the tile's tree is
finished. While the walk of one tile runs, Kruskal's algorithm can run on the next tile and ``luma_input`` can fill
nothing, since both edge list buffers are held. The luma of the tile after next is taken once the walk is done.

Ports
~~~~~

All ports are on ``clk``. Every buffer port is a pair indexed by buffer, so ``edge_list_addr[1]`` is the address of
``u_edge_list_1``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``reset``
     - in
     - 1
     - synchronized core reset, active high
   * - ``reset_active_async``
     - in
     - 1
     - core reset seen from the pin, active high, forces ``luma_ready`` low
   * - ``test_enable``
     - in
     - 1
     - scan mode, opens the builder's clock gate
   * - ``luma_valid``, ``luma_ready``, ``luma_data``
     - in, out, in
     - 1, 1, 32
     - luma stream
   * - ``edge_list_ce``, ``edge_list_we``
     - out
     - 2 x 1
     - edge list buffer enables
   * - ``edge_list_addr``, ``edge_list_wdata``
     - out
     - 2 x 8, 2 x 32
     - edge list buffer address and write data
   * - ``edge_list_rdata``
     - in
     - 2 x 32
     - edge list buffer read data
   * - ``union_find_read_enable``, ``union_find_read_addr``
     - out
     - 1, 6
     - union-find read port
   * - ``union_find_read_data``
     - in
     - 64
     - union-find read data
   * - ``union_find_write_enable``, ``union_find_write_addr``
     - out
     - 1, 6
     - union-find write port
   * - ``union_find_write_data``, ``union_find_write_mask``
     - out
     - 64, 64
     - write data, and a mask in which a 1 writes the bit
   * - ``order_ce``, ``order_we``
     - out
     - 2 x 1
     - tree order buffer enables, driven only while ``tree_valid`` of the buffer is 0
   * - ``order_addr``, ``order_wdata``
     - out
     - 2 x 8, 2 x 32
     - tree order buffer address and write data
   * - ``order_rdata``
     - in
     - 2 x 32
     - tree order buffer read data, shared with the core
   * - ``tree_valid``
     - out
     - 2
     - buffer b holds a finished tree that the core has not released
   * - ``tree_release``
     - in
     - 2
     - one-cycle pulse from the core after its last read of buffer b
   * - ``tree_done``
     - out
     - 1
     - one-cycle pulse when a tree is finished
   * - ``tree_cycles``
     - out
     - 12
     - cycles from the last luma beat of the latest finished tree to its finish, saturating at 4095

Luma input and edge lists
~~~~~~~~~~~~~~~~~~~~~~~~~

``luma_input`` takes a beat at most every fourth cycle. ``luma_ready`` is registered and is high when the edge list
buffer of the tile being received is free and the previous beat has reached its last pixel, and it falls at once
with ``reset_active_async``. A source that holds ``luma_valid`` high therefore sends a beat every four cycles, and a
tile takes at least 252 cycles from its first beat to its last.

The pixels of a beat are handled one a cycle. A 16-pixel shift register holds the previous row, so the upper
neighbour of each pixel is the pixel that left it 16 pixels earlier, and the left neighbour is the previous pixel.
Both weights are computed in the first cycle, and in the second the pixel's word is written and both edges are pushed
onto their buckets, the left edge first. Each bucket is a list that starts at a head register, 32 heads of 9 bits
for each edge list buffer, and a push makes the new edge the head and stores the old head as its link. An upper edge
with the same weight as the left edge of its pixel therefore links to that left edge. The heads of a buffer are
cleared at pixel 0 of its tile.

A link is the edge number e = 2p + direction of the next edge in the bucket. Edge 0 is the left edge of pixel 0, which
does not exist, so a link of 0 ends a list.

.. list-table:: Edge list word, one for each pixel p
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 8:0
     - link of the left edge of p (0 for column 0)
   * - 17:9
     - link of the upper edge of p (0 for row 0)
   * - 22:18
     - weight of the left edge (0 for column 0)
   * - 27:23
     - weight of the upper edge (0 for row 0)
   * - 31:28
     - 0

Kruskal's algorithm
~~~~~~~~~~~~~~~~~~~

``bucket_reader`` starts from the head of the lowest non-empty bucket and reads the word of each edge's pixel to find
the next edge, one edge a cycle. The link of the word drives the next read address directly, and when it is 0 the
head of the next non-empty bucket takes its place in the same cycle. The edges go into a four-entry queue. The reader
never falls behind ``union_find_unit``, which takes at most one edge a cycle, so edge order costs no time.

Union-find keeps a 16-bit entry for each node, four nodes to a word of the union-find memory, and a root flag
register for each node.

.. list-table:: Union-find entry of node v, bits 16 (v mod 4) + 15 to 16 (v mod 4) of word v / 4
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 7:0
     - root label of the node, or for a root its set size less one
   * - 15:8
     - next member of the node's set

The members of a set form a circular list. After every tile the union-find memory is re-initialized in 64 cycles to
singletons (size field 0, link to the node itself) and every root flag is set. This also happens after reset.

For an edge between pixels a and b (b = p, a = p - 1 or p - 16), ``union_find_unit`` reads the words of a and b, one
read if both lie in the same word (a left edge of a pixel whose column is not a multiple of 4) and two otherwise. A
node's root is the node itself if its root flag is set and its label otherwise. The decision is taken in the cycle
after the last read. A rejected edge costs only its reads, because the first read of the next edge is issued in the
decision cycle.

An accepted edge is flagged in the tree edge flags of the tile. The unit then reads the two roots' entries, one cycle
each, and compares their sizes. The smaller set is relabeled. When the sizes are equal, the set of b is relabeled.
Which set is relabeled does not change which edges are accepted, nor the time. The two roots swap their links, which
splices the two circular lists into one, the larger root's size field becomes the sum of both sets' sizes less one,
and the smaller root's flag is cleared. The walk then reads the smaller set's list from the smaller root's old link,
one member a cycle, and rewrites each member's label. It stops after size - 1 reads, so the count is known in advance.
The first read of the next edge follows the last read of the walk, or the second root read if the smaller set is a
single node.

The writes of a union go out on the write port behind its reads: each member's label in the cycle after it is read,
then the smaller root's entry and then the larger root's entry. The write port is driven from registers, which take
each write one cycle ahead from the unit's state and read data, so the mask and data reach the memory from flip-flops
with no loss of a cycle. The next edge may read a word before its write has landed. A find therefore takes the last
smaller root, as a node or as a label, to mean the last larger root, and the last larger root's entry comes from
registers. The next union reads its roots at least three cycles after the walk ends, when every write has landed, so
forwarding from one union suffices. The read data drives the next read address through at most a multiplexer, an 8-bit
comparison or an 8-bit size comparison.

The unit stops at the decision of the 255th accepted edge. That union is not carried out, because the tree is
complete.

Breadth-first walk
~~~~~~~~~~~~~~~~~~

The walk starts when Kruskal's algorithm has finished the tile and the tile's tree order buffer holds no tree. It
writes the root entry, and an emitter then appends one child a cycle of the node that it is expanding, in the order
up, left, right, down. When a child is appended, its own neighbours are looked up in the tree edge flags, which gives
its has-children bit and, without its parent, the children that it will have. Its weight is read from the tile's edge
list, from the word of p for the upper and left child of p and from the child's word for the right and down child.
Every entry is therefore written once and complete.

A fetch stage takes the queue in breadth-first order, one position a cycle. The two most recent positions are taken
from registers, and older ones are read back from the tree order buffer, whose read takes the port before a pending
write. A four-entry reorder queue hands the fetched nodes to the emitter in order, and leaves are dropped from it.
With these rules every cycle from the first append to the last appends a child or fetches a position. Reads are only
issued for positions at least three behind the newest, and a read result is ready three cycles after it is issued,
while the fetch stage still has the two newer positions to take. There are 255 appends and, since position 255 is
the last appended, at most 254 fetches before it, so the last entry is written at most 511 cycles after the walk
starts. The walk is held to exactly 512 cycles from its start, so that its time never depends on the tree. A tree that
is a single path from pixel 0 uses all of them, because each append then waits for the fetch of its parent.

Timing
~~~~~~

All figures count clock edges from the edge that takes the tile's last luma beat, with the builder idle at that edge
and the tile's tree order buffer free when Kruskal's algorithm finishes. At the ports this holds when the previous
tile's tree has finished by the last luma beat and the burst of the tile two before has started by then.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - 5
     - the edge list word of pixel 255 is written
   * - 6
     - Kruskal's algorithm starts on the tile
   * - 7
     - the bucket reader queues the first edge
   * - 8
     - the first union-find read
   * - 8 + K
     - the decision of the 255th accepted edge
   * - 9 + K
     - the walk starts
   * - 521 + K
     - the tree is finished, ``tree_valid`` of the buffer rises and ``tree_done`` pulses

K is the data-dependent part of Kruskal's algorithm. With r(e) = 1 for an edge inside one union-find word and 2
otherwise, and s_i the size of the smaller set of the i-th union,

   K = sum over the edges taken of r(e) + sum over the first 254 unions of (2 + s_i - 1).

``tree_cycles`` reports 521 + K for such a tile, and in general the number of edges from the last luma beat to the
edge that raises ``tree_valid``, saturating at 4095.

Worst case
~~~~~~~~~~

The worst case is B_MAX = 2,558 cycles from the last luma beat to the finished tree, with K = 2,037.

We bound K as follows. Let X and Y be the two sets that the 255th accepted edge joins, with m, the number of nodes in Y, at most 128. Every
other edge between X and Y comes after that edge and is not taken, so if c edges join X and Y, the edges taken cost at
most 768 - (c - 1), where 768 is the cost of all 480 edges (192 inside a word and 288 across). The first 254 unions
build X and Y apart. With union by size, the sizes of the smaller sets over the unions that build a set of n nodes add
up to at most S(n), the number of ones in the binary forms of 0 to n - 1, which is reached by merging equal halves.
S(255) = 1,016 and S(1) = 0. For m = 1, Y is a corner pixel with c = 2, and K is at most
767 + 2 x 254 + 1,016 - 254 = 2,037. For m of 2 or more, c is at least 3 and S(256 - m) + S(m) is at most 1,010, so K
is at most 2,030.

The following tile reaches the bound. With row r and column c written in binary as r3 r2 r1 r0 and c3 c2 c1 c0,

   Y(r, c) = 2 r1 + 6 r2 + 14 r3 + c0 + 4 c1 + 10 c2 + 22 c3, except Y(15, 15) = 255.

A vertical edge whose highest changed row bit is j then weighs 0, 2, 4 or 6 for j = 0 to 3, a horizontal edge whose
highest changed column bit is j weighs 1, 3, 5 or 7, and both edges of pixel 255 weigh 31. Kruskal's algorithm merges
equal blocks level by level, in which every block that would hold pixel 255 is one node short, so the smaller sets
add up to S(255). Bucket 31 holds only pixel 255's edges, and the upper one, pushed last, is taken first
and accepted as the 255th edge. Only the left edge of pixel 255, inside a word, is left. The builder's unit testbench
(``make unit-tree-builder``) builds this tile and measures 2,558 cycles.

A tile's tree is therefore finished at most 2,558 cycles after its last luma beat when the builder is idle at that
beat, and the luma lead rule asks for the last beat of tile n at least B_MAX - 510 = 2,048 cycles before its first
cost beat.

Buffers and throughput
~~~~~~~~~~~~~~~~~~~~~~

The edge list buffer of a tile is released by the edge that finishes its tree. ``luma_ready`` for the next tile in that
buffer can rise one cycle later, so that tile's first beat can be taken at the second edge after the finish, if the
other buffer is not free earlier.

After the core's ``tree_release[b]`` pulse is taken at an edge, the builder can start a walk into buffer b in the next
cycle, and its first access to the buffer, the root entry, is written at the second edge after the release. If
Kruskal's algorithm has already finished the tile, the tree is finished 513 edges after the release.

Kruskal's algorithm takes K + 2 cycles from its start to its last decision. It then waits for the last writes,
re-initializes the union-find memory and is ready again 67 cycles after that decision, while the walk of the
finished tile runs. With tiles waiting, the builder takes a tile at most every 2,037 + 69 = 2,106 cycles, which is
less than P.

Clocking and reset
~~~~~~~~~~~~~~~~~~

The beat register, the beat pacing and ``luma_ready`` run on ``clk``. Everything else runs behind one clock gate,
which is open while a beat is being handled, while a tile is held in either edge list buffer, while the union-find
memory is re-initialized, while the walk runs, in the cycle after ``tree_done`` and in a cycle with a ``tree_release``
pulse. It is also open while ``reset`` is asserted, and ``test_enable`` opens it in scan mode.

Every register resets synchronously or not at all. A core reset discards the tiles in flight, clears ``tree_valid``,
``tree_done`` and ``tree_cycles``, and starts the re-initialization of the union-find memory, which ends long before a
new tile's last beat can arrive. ``luma_ready`` rises again in the second cycle after ``reset`` falls.

Size
~~~~

The builder holds about 2,535 registers: 960 tree edge flags, 576 bucket head bits, 256 root flags, the 128-bit row
buffer and about 615 others, 32 of them for the union-find write port. A trial synthesis of the builder alone at the
slow corner gave about 13,300 cells and met 1,122 ps by the synthesis estimate with 2 ps to spare. These figures are
estimates, since the macros' timing views are typical only. The closest paths run from the union-find read data
through the accept decision to the next union-find read address and into the bucket reader's queue, and from the
walk's reorder queue to the edge list address.
