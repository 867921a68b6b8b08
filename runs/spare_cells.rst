Spare cells in the base
=======================

The base of release 1.1 held no spare cells, so a fix after tape-out would have needed new base-layer masks. We
added 36 groups of spare cells and a spare flop beside each of the 24 weighted products to the base, placed after
the first global placement, and laid the base out again from the frozen RTL with no other change. The specification, section Floorplan under Spare cells, gives the mix,
count and spread. The layout of this record is that of commit ef8cd0f, whose layout scripts release 1.2 keeps; the
flow repeats it exactly at eight threads.

Placement
---------

The first draft cut the core into bins 24 um wide and 10 rows high, and the spares clustered: ten groups fell in a
single band of the downward pass, because each bin held a handful of registers and the remainders went to the first
bins. With bins of 80 rows, the band above the macro row took nearly every group and the upward and downward lanes
in the channels between the macros got none, because a 12 um keep-out on each pin edge covered the centre of the
upward channel. The placement that we kept uses bins 12 um wide and 80 rows high, a bin needs 20 registers to count,
and the keep-out is 4 um around each macro and 8 um off its pin edge. Spares now sit among the upward lanes in
their channel, the downward lanes east of the macros, the APB registers, the tree builder and the luma input, and
none in a routing channel that holds no logic. ECO C then showed that a register driving a product's rounding
input must sit beside the product (run record *ECO C layout*), so the base also keeps a flop with its tie cell at
each of the 24 products' tied rounding inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 base
     - Base with spares
   * - Spare cells
     - 0
     - 740 (60 ties, 60 flops on ``clk``, 8 on ``pclk``, 612 gates)
   * - Placed cells, no taps, fill or decap
     - 46,913
     - 47,544, or 46,804 without the spares
   * - Design area after placement
     - 23,903 um2, 47%
     - 23,979 um2, 47%
   * - Global route overflow
     - 0
     - 0
   * - Global route wire length
     - 481,874 um
     - 483,116 um
   * - Setup at global route, SS (flow's own timing)
     - +31.4 ps
     - +36.5 ps
   * - Hold at global route, FF (flow's own timing)
     - +10.2 ps
     - +10.1 ps
   * - Setup at SS, sign-off
     - +50.8 ps
     - +56.3 ps
   * - Hold at FF, sign-off
     - +9.8 ps
     - +9.6 ps
   * - Scan chains 0 to 6 (``clk``), flops each
     - 1,237 to 1,238
     - 1,245 to 1,247
   * - Scan chain 7 (``pclk``), flops
     - 587
     - 595

Every spare flop sits in a scan chain and on a free leaf of its clock from the start. The chains grew by eight to
ten flops each and stay balanced; the scan shift check passed on all eight. The flow's hold and setup at global route hardly moved, and routing needed no change.

.. image:: layout_base_before_spares.png
   :width: 100%

.. image:: layout_base_spares.png
   :width: 100%

The first picture is the base of release 1.1, the second the base with its spares in red (``make picture
PICTURE_REVISION=base``). The sign-off figures come from ``--only`` runs with ``--record`` on the layout
of ef8cd0f; the release runs are in the run record *Whole sign-off of the three revisions*, section Release 1.2.

ECO A and ECO B again
---------------------

Both ECO scripts ran unchanged on the new base. ECO A swapped its 29 tie cells. ECO B made its 85 cells and placed
them on the sites of 125 fill and decap cells, resized 3 and moved 1, 89 instances in all (90 on release 1.1's
base, where two chain ends moved). Neither uses a spare.

What was not checked
--------------------

No spare gate was tried in simulation on its own; ECO C uses 60 spare cells, and the gate-level bench of its final
netlist is the only run that exercises them. The first picture is drawn from the release 1.1 DEF kept outside the
repository.
