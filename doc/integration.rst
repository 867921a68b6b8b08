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

``pclk`` may stop between APB accesses, and the streams run on meanwhile.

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

The clock trees inside the block delay each clock as below. The earliest and latest figures are the timing models'
shortest and longest clock tree path from the pin, at the slew that the BUFx4 driver leaves there, and without
derates. The earliest ``clk`` sinks are SRAM clock pins, which are clocked ahead of the registers on purpose. The
register mean is the point that the port budgets count from. It comes from the flat timing of the hand-off netlist
and SPEF, as the mean of early and late arrival, and it counts from the driver's input, so it holds the driver's own
delay and the 5% derates. All figures are from ``make views REVISION=base`` with the scripts of commit ``3345f7d``
on the base layout of release 1.1, which is the layout of commits ``aa8f869`` and ``9122a60`` (*Hand-off views of the
base*, section Sign-off's extraction). The register means are sign-off's own. ECO A gives the same figures, and
ECO B's differ by at most 2.0 ps (``pclk`` latest at SS, 81.4 ps).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Register mean (ps)
     - Latest (ps)
   * - ``clk``
     - SS
     - 108.0
     - 259.5
     - 275.9
   * - ``clk``
     - TT
     - 81.7
     - 192.1
     - 206.1
   * - ``clk``
     - FF
     - 67.2
     - 155.6
     - 168.6
   * - ``pclk``
     - SS
     - 69.1
     - 80.7
     - 79.4
   * - ``pclk``
     - TT
     - 50.4
     - 58.8
     - 58.7
   * - ``pclk``
     - FF
     - 40.4
     - 47.1
     - 47.3


Resets
======

Both resets are active low and asserted asynchronously. Each is released inside the block through its own reset
synchronizer on its own clock, so the chip may release each at any time once it has been low for its minimum length.
The minimum low time of each, with both clocks running, is given in *Tree aggregator specification*, section Resets,
under Minimum lengths, and what the ports do during and after each reset in *Tree aggregator interface*, section
Resets.

At power-up both resets must be applied, and each must fall before the other rises. A domain that has never been
reset sends random values across its crossings, and no logic can tell it from a working one. Afterwards either reset
may be applied alone. A core reset discards the tiles in flight, so the sources of both streams must restart at the
first beat of a tile. It also returns the core to the reset similarity table, so software commits its table again
once the core reset has ended. An APB reset alone leaves the streams undisturbed, but a commit that it meets may not
reach the core, and the SIM_TABLE registers return to the reset table, so software writes and commits its table again
after an APB reset that may have met a commit.

TREE_CYCLES still shows a tree that finished before a core reset. An APB reset returns it to 0 and drops a tree
update that was on its way, and TREE_CYCLES then reads 0 until the next tree that shows, as given in *Tree aggregator
interface*, section Where requests meet.

The table handshake crosses as 0 from the moment the sending side's reset pin falls. The tree statistics' request is
cleared in the core by the APB reset, which reaches ``clk`` through a two-flop synchronizer and holds the clear until
after the core reset has taken effect when the two overlap. In the ECO B revision the saturation flags cross ungated.
The core reset clears them within two ``clk`` cycles of the fall of ``rst_n``, so when the resets overlap they are 0
at least 7.7 ns before the APB side first takes them after ``presetn`` rises. Neither side therefore acts on a random value that the other held at
power-up, and with both resets at their minimum lengths, falling at the same instant or overlapping in either order,
the block comes up in its reset state from any power-up state.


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

The drop figures come from the sign-off's ir check on the base layout of commit ``4383f80`` (*IR drop from the
chip's M8 crossings*). The chip's static IR budget must give the block a share of 3% on each rail, from the feed
points down, and keep its own share for the drop from the bumps down to its M8 straps, since the two add. A chip grid
coarser than the one above leaves fewer feed points and raises the block's drop, so it must be checked again. The
logic power comes from the sustained workload, and because the macro models are typical only, every power and IR
figure of the block is an estimate.


Layout
======

The block is a rectangle of 364.608 x 145.530 um, long from west to east, with its origin at the lower left corner.
Signal routing inside the block uses M1 to M7, and the abstract blocks all of M1 to M7 over the whole outline, so
chip wiring may pass over it only on M8 and above. The thirteen SRAM macros lie in one row along the south edge.

Every signal pin is a shape of 0.024 x 0.084 um on the block's edge, and the chip's wire reaches it from outside the
outline on the pin's layer. The positions below are the pins' centres along their edge, read from the pin table of
``make views`` on the layouts of commit ``9122a60``, which is the same for all three revisions (*Hand-off views of the
base*, section Views of 9122a60).

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 42

   * - Pins
     - Side
     - Layer
     - Position along the edge (um)
   * - ``cost_data[63:0]``
     - west
     - M4
     - y = 10.5 to 44.8
   * - ``cost_valid``, ``cost_ready``
     - west
     - M4
     - y = 139.0, 140.9
   * - ``luma_data[31:0]``
     - west
     - M4
     - y = 2.3 to 8.4
   * - ``luma_valid``, ``luma_ready``
     - west
     - M4
     - y = 53.6, 135.0
   * - ``disp_valid``, ``disp_data[15:0]``
     - east
     - M4
     - y = 91.4 to 92.9
   * - ``clk``, ``rst_n``, ``presetn``, ``pclk``
     - north
     - M5
     - x = 164.7, 172.7, 173.6, 194.6
   * - APB (``apb_*``)
     - north
     - M5
     - x = 174.1 to 217.3, except the unread ``apb_paddr[1:0]`` at 0.8 and 0.9
   * - ``scan_en``, ``scan_mode``
     - north
     - M5
     - x = 175.2, 190.2
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - M5
     - x = 65.0 to 338.2, spread along the edge
   * - ``VDD``, ``VSS``
     - over the core
     - M7
     - 34 straps of each, north to south, as given under Power


Compact derivative
==================

The compact derivative, ``tree_aggregator_compact``, is the next stepping of the block with ECO C's function. It has
the same ports, pin sides, clocks, resets, registers, stream rules and clock and port budgets, so everything above
holds for it except the figures of its layout, which are given here. Its views come from ``make views
REVISION=compact``, with the block's own name, ``tree_aggregator``, inside them.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact derivative
   * - Outline
     - 335.664 x 134.190 um (45,043 um2), origin at the lower left corner, M1 to M7 blocked over it
   * - Block's M7 straps
     - 31 of each rail, as under Power
   * - Feed points
     - 372 for each rail at the chip's M8 grid given under Power
   * - IR drop inside the block
     - 0.94% on VDD and 0.87% on VSS at TT with the sustained workload (release 1.4's sign-off run)
   * - ``clk`` register mean arrival (own clock check, sign-off's extraction, no driver)
     - 281.0 ps at SS, 207.4 ps at TT, 167.4 ps at FF
   * - ``clk`` macro clock pins
     - 85.9 to 148.6 ps before the register mean at SS, 49.5 to 91.7 ps at FF
   * - ``pclk`` register mean arrival
     - 120.9 ps at SS, 88.6 ps at TT, 71.1 ps at FF

The pins keep their sides but not their positions along the edges:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Pins
     - Side
     - Position along the edge (um)
   * - ``cost_data[63:0]``
     - west
     - y = 34.2 to 47.4
   * - ``cost_valid``, ``cost_ready``
     - west
     - y = 131.05, 131.15
   * - ``luma_data[31:0]``, ``luma_valid``, ``luma_ready``
     - west
     - y = 127.0 to 132.0, 117.1, 132.1
   * - ``disp_valid``, ``disp_data[15:0]``
     - east
     - y = 110.9, 91.4 to 92.8
   * - ``clk``, ``rst_n``, ``presetn``, ``pclk``
     - north
     - x = 153.7, 157.4, 159.6, 188.7
   * - APB (``apb_*``)
     - north
     - x = 163.8 to 217.0, except the unread ``apb_paddr[1:0]`` near 0.8
   * - ``scan_en``, ``scan_mode``
     - north
     - x = 155.8, 149.9
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - x = 20.4 to 308.9

Since release 1.4 every macro clock pin of the derivative is gated by its access, and its tree has a macro clock root
beside the root buffer with the register tree two delay buffers behind it (specification, section Clock tree), so the
register means are 14 to 22 ps later than in release 1.3 and the pins moved a little along their edges. Each input
port's buffer stands on its pin (specification, section Floorplan, compact derivative). The figures come from the
derivative's own checks on the layout of 2344c09 and its routed DEF (*Power recovery of the compact derivative*). The clock figures are the own clock check's register means, which
on the base read 190.6 ps at TT against the 192.1 ps of the table above, so they may differ from the views' figures
by a few picoseconds. In release 1.3 the derivative's flat views read sign-off's figure at every port and its timing models within 0.34 ps of
it, none better at hold. In release 1.4 the gated derivative's flat views read sign-off's figure at every port and its
timing models within 0.18 ps of it, none better at hold (release run at 6e63617); a first release run had stopped at
the SS model's correction of 3.96 ps at ``cost_data[36]``, before the port buffers stood on their pins.

Hand-off views
==============

``make views REVISION=base`` (or ``eco_a``, ``eco_b``) writes the views of one revision from its routed database
into ``build/views/REVISION/``. They are built, never committed. The target fails when a view is missing or empty or
when one of its sessions reports an error.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - View
     - File
     - Content
   * - GDS
     - ``tree_aggregator.gds``
     - the routed layout as the flow streamed it, macros as placed
   * - LEF
     - ``tree_aggregator.lef``
     - the abstract: outline, signal pins, ``VDD`` and ``VSS`` on the M7 straps, M1 to M7 blocked over the outline
   * - Liberty
     - ``tree_aggregator_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one cell, ``tree_aggregator``, for each corner, each written in a session of its own and corrected to the
       flat timing of the netlist and SPEF (below)
   * - netlist
     - ``tree_aggregator.v``
     - the routed netlist with scan chains and clock trees, without taps, fill and decaps
   * - SPEF
     - ``tree_aggregator_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics extracted from the routed layout as sign-off extracts them (OpenROAD, the kit's rules and via
       resistances), the same values in all three because the kit's rules hold one RC corner
   * - SDC
     - ``sdc/tree_aggregator_func.sdc``, ``_shift.sdc``
     - the constraints of each mode, written from the routed netlist and parasitics, with every port budget counted
       from a named register (``-reference_pin``); they source no file and name no path outside themselves
   * - source SDC
     - ``sdc/source/tree_aggregator_func.sdc``, ``_shift.sdc``, ``_common.sdc``
     - the block's constraints as committed, kept for their comments; they need the sign-off command's helper for the
       mean clock arrival, so the chip cannot read them

``reports/`` beside them holds the pin table, the port timing below and the models' corrections.

The port budgets count from the mean clock arrival at the block's registers. The committed SDC finds that point with
a helper that takes the register nearest the mean at every corner loaded, and the hand-off SDC names that register.
We load SS, TT and FF together when it is written, so one file per mode serves setup at SS and hold at FF alike, and
its first lines give the register of each clock and its distance from the mean. A file resolved at SS alone would be
exact only at SS. ``make views`` reads each file back with the hand-off netlist and SPEF, setup at SS and hold at FF,
and fails where a group of ports or the whole design differs from the committed SDC's flat timing by more than
0.5 ps. On the layouts of commit ``9122a60`` every revision reads back within 0.0 ps in both modes.

Timing models
-------------

Each model is written from the routed database with the parasitics of its corner and the functional constraints
without their ``set_driving_cell`` lines, so that no driver is counted into the model's arcs. The chip times its own
drivers. The model is then corrected port by port, so that at the block's stated drivers and loads (a BUFx4 at every
input, 10 fF at every output) it reads the flat timing of the hand-off netlist and SPEF less 0.05 ps. A Liberty cell
cannot hold the wire between a pin and its first loads, and without the correction the two long input nets
(``luma_valid`` and ``scan_in[0]``) read about 2 ps off. Only the offset of each arc moves, so with other drivers or
loads the models follow the layout tool's slopes, which were not compared with flat timing. Each view folder's
``reports/model_corrections_*.txt`` lists every correction. Four rules follow from how the models were written and
checked.

* The setup and hold checks at the inputs already hold the block's derates, but the delay arcs (clock to output and
  the reset arcs) do not. The chip derates the block's cell like any other cell, by 5% early and late, as the check
  below does.
* The models keep no exception that names a path's end. The arcs from ``presetn`` to ``apb_pready`` and from
  ``rst_n`` to ``cost_ready`` and ``luma_ready`` are in the model as plain arcs. The block's functional SDC cuts the
  first and bounds the reset paths by one core period, and the chip's constraints must do the same.
* The setup arcs of ``rst_n`` and ``presetn`` hold the resets' bound into the block without the clock's insertion
  delay, because the block's SDC bounds them by 1,122 ps with ``-ignore_clock_latency``. The chip must bound them the
  same way. Timed as synchronous inputs of ``clk`` or ``pclk``, they would read too hard by that clock's insertion
  delay.
* The SRAMs have typical views only, so every figure of the slow and fast models is an estimate. The ``area`` of the
  Liberty cell is the area of its cells and macros (23,870 um2, and 23,881 um2 in ECO B), not of the outline.

For each group of ports the table gives the worst slack of the SS model in a one-instance wrapper under the
functional SDC (drivers, loads and derates included), the flat timing of the hand-off netlist and SPEF under the same
SDC, and sign-off's flat timing of its own database and SPEF. The wrapper's port budgets count from the clock pin, so
the flat run's reference register arrival is added back. All figures are from ``make views REVISION=base`` with the
scripts of commit ``5693088`` on the base layout of release 1.1, against that layout's release run (*Hand-off views of
the base*, section Corrected timing models).

.. list-table::
   :header-rows: 1

   * - Ports, check at SS
     - Model (ps)
     - Flat views (ps)
     - Sign-off (ps)
   * - cost in, setup / hold
     - 183.6 / 71.8
     - 183.7 / 71.8
     - 183.7 / 71.8
   * - ``cost_ready``, setup / hold
     - 339.1 / 227.7
     - 339.2 / 227.8
     - 339.2 / 227.8
   * - luma in, setup / hold
     - 134.2 / 98.5
     - 134.3 / 98.6
     - 134.3 / 98.6
   * - ``luma_ready``, setup / hold
     - 328.8 / 228.9
     - 328.9 / 228.9
     - 328.9 / 228.9
   * - disparity, setup / hold
     - 367.3 / 138.8
     - 367.3 / 138.8
     - 367.3 / 138.8
   * - APB in, setup / hold
     - 4,673.1 / 34.7
     - 4,673.1 / 34.7
     - 4,673.1 / 34.7
   * - APB out, setup / hold
     - 5,220.6 / 136.9
     - 5,220.7 / 137.0
     - 5,220.7 / 137.0
   * - scan in, setup / hold
     - 346.9 / 48.1
     - 347.0 / 48.2
     - 347.0 / 48.2
   * - scan out, setup / hold
     - 415.5 / 124.8
     - 415.6 / 124.9
     - 415.6 / 124.9
   * - resets into the block, bound (``presetn``)
     - 863.6
     - 863.7
     - 863.7

The table rounds to 0.1 ps. The hand-off SPEF is extracted as sign-off extracts it, from the final DEF with the
kit's rules and via resistances, so the flat views give sign-off's figure at every signal port, at setup and hold,
at SS, TT and FF, in every revision. ``make views`` compares each port and each reset's bound with sign-off, and
fails where the flat views or the model differ by more than 1 ps or read better than sign-off at hold. On the
layouts of release 1.1 the models of all three revisions read at most 0.22 ps from sign-off at any port, corner and
check (``rst_n`` setup at TT, whose arcs to the ready outputs the correction leaves as written), and never better at
hold. On the layouts of release 1.2 the views of base, ECO A, ECO B and ECO C are checked in the same way in each
revision's ``make signoff`` (run record *Whole sign-off of the three revisions*, section Release 1.2). The chip
therefore needs no hold margin for the models, nor for the netlist and SPEF.

Two instances
-------------

The chip places the block twice, once per camera pair, from the same views. Flat timing at the chip reads the same
netlist for both instances and the SPEF once for each of them, under its own instance path (``read_spef -path``).
Each instance has its own clock, reset, stream, APB and scan pins, so the chip wires two sets, and its test plan
counts sixteen scan chains. Each instance draws its supply from the feed points above it, and the chip's IR analysis
counts both.
