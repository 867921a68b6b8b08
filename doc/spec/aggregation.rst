Core structure
--------------

``aggregation_core`` holds the six units of the core and is the only one of them that the top instantiates. It drives
the ports of the raw cost, upward result, upward accumulator, downward cost and winner memories, which the top
instantiates, and reads the two tree order buffers through the top's port sharing with the builder. Where two units
use one memory, each port takes the address of the unit that enables it, because the schedule below never gives a
memory to two units in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Unit
     - Work
     - Memories
   * - ``sequencer``
     - phase bit, admission of each pair's last cost beat, start of the upward pass, pair count and buffer toggles
     - none
   * - ``cost_input``
     - beat count, word assembly, raw cost writes
     - raw cost (write)
   * - ``upward_pass`` with eight ``upward_lane``
     - the upward pass, and the start of the downward pass 517 cycles after its own first tree order read
     - tree order, raw cost, upward accumulator, upward result (write)
   * - ``downward_pass`` with eight ``downward_lane``
     - the downward pass, the release of each tree
     - tree order, upward result (read), downward cost
   * - ``winner_select``
     - lane, slice and pair reduction, merge with the stored winner
     - winner (read and write)
   * - ``disparity_output``
     - the raster burst
     - winner (read)

Each upward lane holds one ``weighted_product`` and each downward lane two, 24 in all, each with its ``round`` input
tied to 0 at its instance. The upward lanes hold two ``saturating_adder`` each and the downward lanes one,
so the core has 24 ``clip`` nets. ``similarity_lookup`` reads a table entry and ``winner_merge`` joins the winners of
two disparity sets.

Core ports
----------

All ports are on ``clk``. Every buffer port is a pair indexed by buffer, so ``raw_cost_addr[1]`` is the address of
``u_raw_cost_1``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 48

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
     - core reset seen from the pin, active high, forces ``cost_ready`` low
   * - ``test_enable``
     - in
     - 1
     - scan mode, opens the core's clock gates
   * - ``cost_valid``, ``cost_ready``, ``cost_data``
     - in, out, in
     - 1, 1, 64
     - cost stream
   * - ``disp_valid``, ``disp_data``
     - out
     - 1, 16
     - disparity stream
   * - ``tree_valid``
     - in
     - 2
     - buffer b holds a finished tree that the core has not released
   * - ``tree_release``
     - out
     - 2
     - one-cycle pulse in the cycle after the core's last read of buffer b for a tile
   * - ``core_order_ce``, ``core_order_addr``
     - out
     - 2 x 1, 2 x 8
     - tree order reads
   * - ``order_rdata``
     - in
     - 2 x 32
     - tree order read data
   * - ``pending_table``
     - in
     - 256
     - similarity table from the crossing, entry w in bits 8w+7:8w
   * - ``core_busy``
     - out
     - 1
     - a tile is in flight, from its first accepted cost beat to its last output word, one cycle late
   * - ``raw_cost_ce``, ``raw_cost_we``, ``raw_cost_addr``, ``raw_cost_wdata``
     - out
     - 2 x 1, 2 x 1, 2 x 8, 2 x 128
     - raw cost buffer ports
   * - ``raw_cost_rdata``
     - in
     - 2 x 128
     - raw cost read data
   * - ``upward_result_ce``, ``upward_result_we``, ``upward_result_addr``, ``upward_result_wdata``
     - out
     - 2 x 1, 2 x 1, 2 x 8, 2 x 256
     - upward result buffer ports
   * - ``upward_result_rdata``
     - in
     - 2 x 256
     - upward result read data
   * - ``upward_accum_ce``, ``upward_accum_we``, ``upward_accum_addr``, ``upward_accum_wdata``
     - out
     - 1, 1, 8, 256
     - upward accumulator port
   * - ``upward_accum_rdata``
     - in
     - 256
     - upward accumulator read data
   * - ``downward_cost_ce``, ``downward_cost_we``, ``downward_cost_addr``, ``downward_cost_wdata``
     - out
     - 1, 1, 8, 256
     - downward cost port
   * - ``downward_cost_rdata``
     - in
     - 256
     - downward cost read data
   * - ``winner_ce``, ``winner_we``, ``winner_addr``, ``winner_wdata``
     - out
     - 2 x 1, 2 x 1, 2 x 8, 2 x 64
     - winner buffer ports
   * - ``winner_rdata``
     - in
     - 2 x 64
     - winner read data

Words in memory
---------------

A raw cost word holds the pixel's beat 0 (slice A) in bits 63:0 and its beat 1 (slice B) in bits 127:64, lane i in
bits 8i+7:8i of its half. The upward result, the upward accumulator and the downward cost hold slice A in bits 127:0
and slice B in bits 255:128, lane i in bits 16i+15:16i of its half. The raw cost and winner memories are addressed by
pixel, the upward result by breadth-first position, and the accumulator and downward cost by pixel. A winner word
holds the best cost in bits 15:0, the second cost in bits 31:16 and the disparity in bits 38:32, and bits 63:39 are 0.

Schedule
--------

We count cycles from the cycle T in which the last beat of a pair is accepted. The sequencer raises the upward pass's
start in cycle T + 1, and the pass reads the tree order entry of its node i, i = 0 to 255, in cycle a(i) = T + 2 + 2i.
Node i is breadth-first position 255 - i, so the pass runs from the leaves to the root. The upward pass starts the
downward pass so that it reads the entry of position j in cycle d(j) = a(0) + 517 + 2j. A node therefore enters each
pass every other cycle, and its slice A goes through the lanes one cycle ahead of its slice B.

The upward pass is a pipeline of eleven stages, numbered from the node's tree order read.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Upward pass, node i
   * - a(i)
     - tree order read of position 255 - i
   * - a(i) + 1
     - entry register. For the first node of a tile's first pair, the pass copies the pending table.
   * - a(i) + 2
     - bypass decode, similarity lookup, raw cost and accumulator addresses
   * - a(i) + 3
     - raw cost read, and accumulator read when the children's sum is not in flight
   * - a(i) + 4
     - read data registers
   * - a(i) + 5
     - operand stage of slice A: raw cost byte and children's sum
   * - a(i) + 6
     - stage X of slice A, operand stage of slice B
   * - a(i) + 7
     - stage Y of slice A, stage X of slice B
   * - a(i) + 8
     - stage Y of slice B, upward result write of both slices at position 255 - i. The group sum up to this node
       leaves stage X of the next node's slot in cycles a(i) + 8 and a(i) + 9.
   * - a(i) + 10
     - accumulator write at the parent's address, if this node is the first child and so ends its sibling group

The downward pass has the same front end.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Downward pass, node j
   * - d(j)
     - tree order read of position j
   * - d(j) + 1
     - entry register. For the first node of a tile's first pair, the pass copies the upward pass's table. After the
       last node of a tile's last pair, ``tree_release`` pulses.
   * - d(j) + 2
     - bypass decode, similarity lookup, upward result and downward cost addresses
   * - d(j) + 3
     - upward result read, and downward cost read when a first child's parent is not in flight
   * - d(j) + 4
     - read data registers
   * - d(j) + 5
     - operand stage of slice A: the node's share wp(s, U) and the parent's cost
   * - d(j) + 6
     - stage X of slice A, operand stage of slice B
   * - d(j) + 7
     - stage Y of slice A, stage X of slice B
   * - d(j) + 8
     - stage Y of slice B. D of slice A leaves stage X of the next node's slot.
   * - d(j) + 9
     - D of slice A to the winner selection
   * - d(j) + 10
     - D of slice B to the winner selection, downward cost write if the node has children
   * - d(j) + 11
     - stored winner read, except in a tile's first pair
   * - d(j) + 12
     - slice A and slice B joined, stored word registered
   * - d(j) + 13
     - pair merged with the stored winner
   * - d(j) + 14
     - winner write

The lanes reduce each slice in two cycles: four pairs of lanes and then two halves in the cycle in which the slice
arrives, and the two halves in the next. Every merge keeps the lower disparity on a tie, and a lane alone enters with
a second cost of 65,535, which changes no minimum over two or more lanes.

The two-cycle loops
-------------------

Each lane computes one slice in one cycle and the other slice in the next, so a value that a node passes to the next
node of the same slice has two cycles, one in stage X and one in stage Y. Every signal that enters a loop from outside
comes from a register: the raw cost and children's sum from the operand stage, the similarity and the controls from
per-lane copies loaded when the node reached the stage before, and the bypass selects from the decode in the node's
stage 2.

In the upward lane, stage X first adds the product of the previous node to the group sum held for this slice,
which gives G, the sum of the previous node's sibling group up to and including that node. It then forms
U = C + children's sum, taking G itself when the previous node was the first child of this node, and clears the held group sum when this node is the last child of its
parent, because a new sibling group starts there. Stage Y computes wp(s, U) for the node's own edge. The loop holds two
saturating adders, a two-way multiplexer and one weighted product.

In the downward lane, stage X first finishes the previous node's cost D = U + product, then takes the parent's cost,
which is that D itself when the previous node is the parent, and subtracts the node's share wp(s, U), which the
operand stage has already computed, clamping at 0. For the root the remainder is forced to 0, so D(root) = U(root).
Stage Y computes the weighted remainder. The loop holds one saturating adder, a multiplexer, a subtractor with its
clamp and one weighted product.

Bypass rules
------------

The upward pass writes a finished group sum to the accumulator in cycle a(m) + 10, where m is the first child that
ends the group, and reads the children's sum of node i in cycle a(i) + 3. The read sees the write only when
a(m) + 10 < a(i) + 3, that is when the group ended four or more nodes earlier. Closer groups come from the lanes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Group of node i ended at node
     - Children's sum taken from
   * - i - 1
     - stage X of the same cycle (bypass)
   * - i - 2
     - the lane's last group sum register, in the operand stage
   * - i - 3
     - the same register two cycles older, in the operand stage
   * - i - 4 or earlier
     - the accumulator
   * - no children
     - 0

Node m ends the group of node i when m is a first child and its parent is node i. The decode compares the node with
the parents of the three nodes before it in the same pass, and never across passes.

The downward pass writes D of node q in cycle d(q) + 10 and reads the parent's cost of node j in cycle d(j) + 3, so the
same distances apply. A first child takes its parent's cost from stage X when the parent is the node just before it,
from the lane's history when it is two or three nodes back, and from the downward cost memory otherwise. Every later
sibling takes the cost that its first sibling took, which the lane holds for the slice. The root takes none.

Memory access schedule
----------------------

The phase bit toggles every cycle and is 1 in the cycle T in which a last beat is accepted, so a(i) is always in phase
1 and d(j) in phase 0.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Memory
     - Access
     - Cycle
     - Phase and sharing
   * - tree order
     - upward read
     - a(i)
     - 1
   * - tree order
     - downward read
     - d(j)
     - 0, on the upward pass's buffer except at a tile boundary
   * - raw cost
     - cost input write
     - beat 1 + 2
     - any, on the buffer of the pair being received
   * - raw cost
     - upward read
     - a(i) + 3
     - 0, on the other buffer
   * - upward accumulator
     - read
     - a(i) + 3
     - 0
   * - upward accumulator
     - write
     - a(i) + 10
     - 1
   * - upward result
     - upward write
     - a(i) + 8
     - 1, on the buffer of the pair in the upward pass
   * - upward result
     - downward read
     - d(j) + 3
     - 1, on the other buffer
   * - downward cost
     - read
     - d(j) + 3
     - 1
   * - downward cost
     - write
     - d(j) + 10
     - 0
   * - winner
     - read of the stored winner
     - d(j) + 11
     - 1, on the tile's buffer
   * - winner
     - write
     - d(j) + 14
     - 0, on the tile's buffer
   * - winner
     - burst read
     - every cycle
     - on the other buffer

Each pass takes one node every two cycles, so every single-port memory sees at most two accesses per node. The tree
order buffer is full while both passes work on one tile, and so is the winner buffer while a pair after the first
is in the downward pass.

Phase rule and starts
---------------------

The cost input takes the last beat of a pair only in a cycle in which the sequencer allows it. That needs three
things. The phase bit must be 1, no first pair may be waiting for its tree, and an upward pass that starts in the next
cycle must find the previous pass's slot of 512 cycles over, so the previous start must lie at least 511 cycles back.
The sequencer prepares this allowance one cycle ahead, because ``cost_ready`` comes from a register.

In the cycle after the last beat the upward pass starts, except for the first pair of a tile whose tree is not yet
valid. That pair waits until ``tree_valid`` of its buffer is 1 and then starts in the next cycle of phase 0, the phase
of every start. Its slot is already free then, because its own last beat was admitted. The next pair's last beat is refused until that
pass's slot ends, so ``cost_ready`` falls when the second raw cost buffer holds all but its last beat. The last pair of
a tile always starts in the cycle after its last beat, because its tree was already needed by the first pair, and
this is what keeps LAT constant.

Buffer hand-overs
-----------------

Buffers alternate by running toggles that start at buffer 0 after a core reset: the raw cost and upward result
buffers by pair, the tree order and winner buffers by tile.

Raw cost
~~~~~~~~

A pixel's word is written two cycles after its second beat, so the last word of a pair is written in cycle T + 2. The
upward pass reads its first raw cost in a(0) + 3 and its last, the root's pixel 0, in a(0) + 513. The next pair's last
beat is admitted no earlier than T + 512, so the first beat of the pair after next arrives no earlier than T + 513,
and its pixel 0 is written no earlier than T + 516. The start offset u = a(0) - T must therefore satisfy
a(0) + 3 > T + 2 and a(0) + 513 < T + 516, which leaves u from 0 to 2. Since the start needs the accepted beat, only 1
and 2 are possible, and we use u = 2 with the start and the tree order address both registered. The first read then
comes three cycles after the last write, and the root is read in the cycle just before the new pixel 0 is written. The
admission rule is what releases the buffer, so the cost input keeps no full flag.

Upward result
~~~~~~~~~~~~~

The upward pass writes position j in a(0) + 518 - 2j, so the root's U is written last, in a(0) + 518. The downward
pass reads position j in d(0) + 3 + 2j, so it must start with d(0) - a(0) of at least 516 to read the root after it is
written. It reads position 255 last, in d(0) + 513, and the upward pass two pairs later writes that position first, no
earlier than a(0) + 1032, so d(0) - a(0) may be at most 518. The tree order phase needs an odd offset, which leaves
exactly d(0) - a(0) = 517, with one cycle to spare on each side.

Tree order and winner
~~~~~~~~~~~~~~~~~~~~~

The downward pass of a tile's last pair reads the tree order for the last time in d(255), and ``tree_release`` of that
buffer pulses in d(255) + 1, after which the builder may write it. The winner buffer of a tile is written for the last
time in d(255) + 14 of the tile's last pair and read by the burst from the next cycle on. It is written again only by
the tile after next, so it needs no release.

Similarity tables
-----------------

The upward pass copies ``pending_table`` in a(0) + 1 of a tile's first pair, after the previous pass's last lookup in
a(0) and before its own first lookup in a(0) + 2. The downward pass copies the upward pass's copy in d(0) + 1 of the
same pair, 518 cycles later. The upward copy then holds for at least a whole tile period, so both passes of a tile use
one table. Both copies return to the reset table (entry w is 255 - 8w) with a core reset.

Output burst
------------

The winner selection raises the burst start with the tile's last winner write in d(255) + 14 of its last pair. The
output reads pixel p in d(255) + 15 + p, registers the word one cycle later, computes the margin
min(second - best, 511) in the next, and raises ``disp_valid`` with the first word in d(255) + 18.

Latency
-------

The tile latency LAT is 1,047 cycles. The first disparity of a tile has ``disp_valid`` at 1 exactly 1,047 cycles after
the cycle in which its last cost beat is accepted, whatever the gaps, refused beats or luma timing before it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - last beat to the first tree order read of the last pair's upward pass, a(0) - T
     - 2
   * - upward pass start to downward pass start, d(0) - a(0)
     - 517
   * - downward pass issue, d(255) - d(0)
     - 510
   * - last node's tree order read to its last winner write
     - 14
   * - burst start to the first read
     - 1
   * - read, data register and output register
     - 3
   * - LAT
     - 1,047

Two passes of 256 nodes at two cycles a node account for 1,024 cycles, and the pipelines for the remaining 23, within
the budget of 64.

Clock gates and reset
---------------------

Each of ``upward_pass``, ``downward_pass``, ``winner_select`` and ``disparity_output`` has a ``clock_gate`` for its
data registers and lanes. The enable is on while the unit has a node or a word anywhere in its pipeline, and always
while ``reset`` is 1. Every control register, memory enable and address is on the ungated clock. The sequencer and
the cost input are not gated.

All control registers reset synchronously from ``reset``, and data registers are not reset. The core needs two clock
edges of ``reset``, one for the gate latches to open and one for the gated registers. A core reset discards every pair
and tile in flight, returns all toggles to buffer 0 and both tables to the reset table, and stops a burst at once.
``cost_ready`` is the ready register ANDed with the inverse of ``reset_active_async``, so it falls as soon as ``rst_n``
does. It rises again in the second cycle after ``reset`` falls.

Size
----

A trial synthesis of the core alone at the slow corner (SS, 0.63 V, 100 C), with the project's cell choices and
register settings and port delays that stand for the memories and the streams, gave
26,893 cells and 5,822 registers, and met the 1,122 ps clock by the synthesis's own layout estimate with 16 ps to spare.
The same core built for speed would reach a period of about 607 ps by that estimate, so the lanes' logic has ample room
and the balanced build trades it for area. These figures have no layout behind them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Registers
     - Count
   * - upward lanes, 152 each
     - 1,216
   * - upward pass control, tables and memory data registers
     - 1,223
   * - downward lanes, 176 each
     - 1,408
   * - downward pass control, tables and memory data registers
     - 1,302
   * - winner selection
     - 353
   * - cost input
     - 224
   * - disparity output
     - 70
   * - sequencer
     - 26

Unit testbench
--------------

The core has its own testbench, which runs in the simulator with ``make unit-aggregation``, every run once in four
states from an unknown start and once from a random start state of the core. It places the core among the memory wrappers and their models, plays the tree builder
by writing each tile's tree order into the free buffer and answering ``tree_release``, and compares every output word
with a reference of both passes and the winner selection computed from the same tree, costs and table. The table of a
tile is the one that ``pending_table`` held when the upward pass copied it. Every run also checks the following.

- LAT is 1,047 for every tile.
- A stream without gaps is refused at most once after a reset, for the phase.
- No two units use one single-port memory in the same cycle, the builder never meets the core, and the core reads a
  tree order buffer only while it is valid.
- ``cost_ready`` is 0 whenever the reset pin is asserted, ``disp_valid`` stays 0 during a reset, a burst is never
  broken, and ``core_busy`` is 1 during every burst and 0 at the end.
- In four states, no memory enable or other control output is unknown after reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Stimulus
   * - random
     - random spanning trees of the grid and random costs, the stream at full rate
   * - shapes
     - a serpentine path of 256 nodes, combs of columns and of rows, and trees that are not grid trees, with random
       pixel labels and up to three or six children a node
   * - gaps
     - random gaps in the cost stream, 15% of the cycles
   * - late_tree
     - each tree valid only 300 to 1,500 cycles after its tile's first cost beat
   * - table
     - a new random table after each upward copy and within the 518 cycles before the downward copy, and at random
       times besides
   * - ties
     - costs from 0 to 3, so that disparities tie often
   * - extreme
     - all costs 255 and all costs 0
   * - planes
     - a clear minimum per pixel among high costs
   * - reset
     - a core reset at a random point of the second tile, then the remaining tiles
   * - case
     - the cases of the reference model, compared with its expected words as well
   * - arithmetic
     - the weighted product for every similarity, with ``round`` at 0 and at 1, and the saturating adder with its
       ``clip`` net

All 24 runs pass in the simulator and in four states, and in the simulator also from two more random starts and
from all ones. The runs were seen to fail on planted faults: a lost bypass of
the group sum, a tie given to the higher disparity, the parent's cost taken from the wrong history register, the
downward pass started a cycle early or late, a downward table copied for every pair, the last beat admitted without
the phase or two cycles before the slot is free, and the rounding bit entered in column 8.

On the base RTL the testbench checks the passes with truncated products. The ECO A copy runs the same 24 runs with
rounded products against its patched reference (``make eco-a-unit``). The testbench does not cover a reset of the core
alone while the APB side holds a commit, or any lane count other than 8. Timing is covered only by the trial synthesis above.
