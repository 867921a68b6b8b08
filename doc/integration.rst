=================
Integration notes
=================

The tree aggregator is hardened as one flat block, ``tree_aggregator``, and placed twice on the chip, once per camera
pair, between the matching-cost block and the left-right check. These notes list what the chip must provide and what
the block hands over. The ports and registers are specified in *Tree aggregator interface*, and the block's inner
workings in *Tree aggregator specification*.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Pin
     - Functional mode
     - Notes
   * - ``clk``
     - 891 MHz (1.122 ns)
     - core and all stream ports; 100 MHz from the tester in scan shift
   * - ``pclk``
     - 100 MHz (10 ns)
     - APB port; asynchronous to ``clk``; 100 MHz from the tester in scan shift

The block is timed with 35 ps of setup and 8 ps of hold uncertainty on both clocks, setup at SS (0.63 V, 100 C) and
hold at SS and FF. Port budgets count from the mean arrival of the clock at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Input budget
     - Output budget
   * - cost stream
     - west
     - 450 ps
     - 450 ps
   * - luma stream
     - west
     - 560 ps
     - 450 ps
   * - disparity stream
     - east
     -
     - 450 ps
   * - APB
     - north
     - 4.5 ns
     - 4.5 ns
   * - scan, in shift mode
     - north
     - 4.5 ns
     - 4.5 ns

Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output to carry 10 fF. ``clk``, ``pclk`` and
both resets enter on the north edge.


Resets
======

Both resets are active low and asserted asynchronously. Each is released inside the block through its own reset
synchronizer, so the chip may release them at any time.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - Condition
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``clk`` and ``pclk`` running
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``clk`` and ``pclk`` running

At power-up both resets must be applied. Afterwards either may be applied alone. A core reset discards the tiles in
flight, so the sources of both streams must restart at the first beat of a tile. It also returns the core to the
reset similarity table, so software commits its table again once the core reset has ended. An APB reset alone leaves
the streams undisturbed.


Streams
=======

The cost source sends one 64-bit beat per cycle at full rate and must allow a single refused cycle at the last beat
of any slice pair, which the block uses to keep its passes in phase. The luma source must meet the luma lead rule of
the interface, section Luma stream, which asks for the last luma beat of each tile a fixed lead ahead of the tile's
first cost beat. Later luma costs a stall of the cost stream but never changes the latency.

The disparity output has no ready. The left-right check must take every burst of 256 consecutive words, one per
cycle, and the first word of each tile comes a fixed LAT cycles after that tile's last cost beat. LAT is given in the
interface, section Disparity stream, and is within the required 1,088 cycles. The left-right check's delay line is
sized for it.


Rounding in the ECO A revision
==============================

The ECO A revision rounds every weighted product of both passes to nearest, floor((s x + 128) / 256), where the base
truncates (*Tree aggregator specification*, section Arithmetic). Its ports, registers, port budgets, throughput and
latency LAT are those of the base, so the left-right check's delay line and the stream sources need no change.

Only the disparity words differ for the same input. In the sustained workload's eight image-like tiles, 1,751 of the
2,048 words change (reference model, run record *ECO A, function side*). Of these, 1,728 change only their margin, by 1 to 15 and mostly by 5 or less, and 23 change their
disparity. A chip-level test that compares the block's output with stored results therefore takes them from the
reference model of the same revision. Rounding does not make saturation possible, as the next section explains, and
SATURATION still reads 0 in this revision.


Saturation status
=================

STATUS bit 8, SATURATION, reads 0 in the base and ECO A revisions. The ECO B revision, for the next stepping, makes
it a sticky bit that is set when a sum of either pass saturates and is cleared by writing 1 to it. *Tree aggregator
interface*, section Saturation status, gives its timing and what each reset does to it.

No legal input can set the bit. With 8-bit costs on a 256-node tile no sum that belongs to a node exceeds
256 x 255 = 65,280, below the saturation point of 65,535, whatever the similarity table holds, and the ports carry
nothing wider. The proof is in *Tree aggregator specification*, section Arithmetic, under Saturation bound, and it
holds for ECO A's rounding too, because a rounded product is still at most its operand. Formal proofs on the lanes'
RTL back it (*Formal proof that no saturation clip rises*). The adders also run before a pass's first node and after
its last, on whatever the lanes held, and a clip can rise there after a core reset. ECO B counts a clip only in the
pipeline stages in which its sum belongs to a node, so a reset cannot set the bit either.

What can set it is a fault inside the block that makes a sum too large, such as a corrupted SRAM word or a timing
failure, and in simulation a saturation forced inside a pass. Software can treat SATURATION at 1 as a fault of the
block, and the disparities sent since the last clear as suspect.


Power
=====

The block's supply pins are its M7 straps, and nothing of the block lies above M7. The chip feeds the block where its
own M8 straps cross those M7 straps, and these crossings are the feed points at which the block's static IR drop is
measured.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Block's M7 straps
     - north to south, 0.544 um wide, one of each rail every 10.8 um (VDD and VSS 0.128 um apart)
   * - Chip's M8 straps over the block
     - west to east, 1.6 um wide, one of each rail every 10.8 um, VDD at 2.7 um and VSS at 8.1 um of each period
       from the block's lower edge
   * - Feed points
     - every crossing of an M8 strap with an M7 strap of its rail: 476 for VDD and 442 for VSS
   * - IR drop inside the block
     - 1.78% on VDD and 1.76% on VSS at TT with the sustained workload, against the block's own 3%
   * - Macro power counted
     - 30 mW (four 256x256 macros at 3 mW and nine others at 2 mW)

The drop figures come from the sign-off's ir check on the base layout (``runs/ir_feed_points.rst``). The chip's
static IR budget must give the block a share of 3% on each rail, from the feed points down, and keep its own share
for the drop from the bumps down to its M8 straps, since the two add. A chip grid coarser
than the one above leaves fewer feed points and raises the block's drop, so it must be checked again. The logic power
comes from the sustained workload, and because the macro models are typical only, every power and IR figure of the
block is an estimate.


Layout
======

The block is a rectangle of about 345 x 138 um, long from west to east. This is an estimate from the plan, and the
outline is fixed after the first synthesis and frozen at RTL freeze. Signal routing inside the block uses M1 to M7,
so chip wiring may pass over it only above M7. The thirteen SRAM macros lie in one row along the south edge.


Hand-off views
==============

The views below are handed over for each revision (base, ECO A and ECO B), built by the Makefile from the routed
database. None of them has been produced yet, and the Makefile has no target for them so far.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed layout with the macros as placed
   * - LEF
     - the abstract with pins and routing obstructions
   * - Liberty
     - timing views at the slow, typical and fast corners
   * - netlist
     - the routed netlist with scan
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - constraints for the functional and the scan shift mode

The timing views rest on SRAM models that exist at the typical corner only, so their slow and fast figures are
estimates.
