ECO dry count on the first routed layout
========================================

Before RTL freeze we counted, on the routed layout of commit c358bd6, the instances that each of the two ECOs
would add, resize or move, against the limit of 600 for each. ECO A rounds all 24 weighted products to nearest by
taking each product's ``round`` input from 0 to 1. ECO B adds the sticky saturation bit in STATUS bit 8, as the
specification describes it in section ECOs designed in. Both fit, ECO A with 29 instances and ECO B with 78. ECO B
needs a register stage in the upward pass's OR tree, and the layout loses six of the 24 ``clip`` nets by name.

Method
------

The inputs were the final DEF, the flow's SPEF and scan chain record, and the synthesized netlist of a clean clone
at c358bd6, copied to ``build/eco_dry/c358bd6``. Each count is an OpenROAD session at SS that reads the DEF with the
platform's LEFs, the SPEF and the functional constraints, with ``::clock_tree_built`` set and propagated clocks::

   make -f scripts/eco/eco.mk ECO_LAYOUT=build/eco_dry/c358bd6 \
       ECO_SYNTH_NETLIST=build/eco_dry/c358bd6/syn.v ECO_WORK=build/eco_dry/c358bd6/run eco-dry-count

Each of the three steps runs on two pinned cores, about one minute each for the two sessions and three minutes for
the rounding check. ``scripts/eco/eco_a_count.tcl`` and ``scripts/eco/eco_b_count.tcl`` take the rounding inputs
and the ``clip`` nets from the synthesized netlist, where each weighted product is still a module of its own, and
look them up in the flat layout by name. The layout keeps the synthesized cell names, with the product's instance
path in front and a ``/`` between. ECO A is then applied in the session and ECO B's logic is built there and timed.
``scripts/eco/product_rounding.py`` simulates every product over all 2^24 inputs with its rounding input tied low
and high, in both netlists, against floor((s x + 128 r) / 256).

The flow's SPEF writes the ``/`` inside those flat names bare, and the timer reads it as a hierarchy divider. Read
as it is, about 11,000 drivers, every net of the products among them, have no parasitics. The session therefore replaces the ``/`` by ``|`` in the layout and in a
copy of the SPEF, after which 157 drivers are left without parasitics. On the earlier layout named at the end, the
worst setup slack read +68.7 ps without the renaming and +50.9 ps with it. The slack below is on the flow's
parasitics and differs from sign-off's own extraction by a few picoseconds.

ECO A, rounding
---------------

Each rounding input is driven by a tie-low cell of its own, which the flow placed beside its load and named after
it (for example ``u_aggregation_core.u_upward_pass.g_lane[7].u_lane.u_product/_476__37``). An independent query of
every input driven by a tie cell found the same 29 pins inside the products and 14 elsewhere (the edge list macros
and the reset synchronizers). The 16 products of the lanes read ``round`` once and the eight ``u_share`` products of
the downward lanes once or twice, in these cells.

=================================  =====
Cell and pin reading ``round``     Count
=================================  =====
FAx1, input B                      24
XOR2, input B                      3
XNOR2xp5, input A                  2
=================================  =====

Synthesis kept ``round`` as a live input of the first reduction level, so no cell has to change its function. The
ECO replaces each tie-low cell by a tie-high cell in the same place. Both are 0.162 um wide, but the output pin is
``L`` on one and ``H`` on the other, so the master cannot be swapped and each of the 29 short nets is routed again.
The rounding check found every product exact in both netlists with both ties, and it failed on all 24 when each
tie was compared with the other rounding.

==========================================  ==============  ==============
Count against the limit                     ECO A           Limit
==========================================  ==============  ==============
Instances added (TIEHIx1)                   29              600
Instances removed (TIELOx1)                 29
Instances resized or moved                  0
Nets routed again                           29
==========================================  ==============  ==============

A tie output starts no timing path, so the change can only turn on arcs that the constant 0 had switched off. We
disconnected each tie-low cell in the session, put a tie-high cell in its place on the same net and timed again.

=============================================  ===================  ===================
Setup and hold at SS, functional mode          Tied low (base)      Tied high (ECO A)
=============================================  ===================  ===================
Worst setup slack                              +35.4 ps             +35.4 ps
Worst setup through any product cell           +35.4 ps             +35.4 ps
Worst setup through the 29 rounding cells      +76.8 ps             +76.8 ps
Worst hold through the 29 rounding cells       +151.3 ps            +147.4 ps
Worst hold                                     +25.0 ps             +25.0 ps
=============================================  ===================  ===================

No path gets worse, so ECO A needs no timing repair. ECO A fits with no change to the design before freeze, as long
as synthesis keeps each weighted product as its own level with ``round`` as a port. The specification's
description, in which the ECO turns a cell into the rounding adder, describes more than is needed, since the
rounding bit already enters a full adder.

ECO B, saturation status
------------------------

The design has 24 ``clip`` nets, two in each upward lane and one in each downward lane, not 48. Eighteen are in the
layout under their own name and with their synthesized driver. The other six lost their name when the flow removed the inverter that drove them. For those, the script walks the synthesized
netlist's buffers and inverters from the ``clip`` net and takes the nearest net that the layout still has. All six
are one inverter away and hold the complement of the clip, so each needs an inverter or a NOR in the tree.

The OR tree reduces each pass's clips with four-input gates. Held in a register in the same cycle, the upward tree
misses setup, because the latest upward clip settles at 1,128 ps, about 180 ps before the flag's required time.

=================================================  ====================  ==================
New logic, timed in the session at SS               Setup slack           Leaf of the flop
=================================================  ====================  ==================
Upward, four OR4x1, NOR4xp25 root, held flag        -66.2 ps              ``clknet_leaf_12_clk``
Upward, each OR4x1 registered (four flops)          +140.6 ps (worst)     leaves 10, 12, 25
Downward, two OR4x1, NOR2xp33 root, held flag       +186.1 ps             ``clknet_leaf_43_clk``
=================================================  ====================  ==================

The upward path that misses runs through ``saturation_upward_or_2`` (109 ps) and the NOR4xp25 root (125 ps). With the
trial cells loading the ``clip`` nets, the rest of the design keeps +35.4 ps of setup and +25.0 ps of hold. The new
nets had no wires in the session, so each carries the platform's signal wire capacitance over its half perimeter.
The count below therefore uses the registered upward tree.

==========================================================  ===================  =====
ECO B item                                                  ASAP7 cells          Count
==========================================================  ===================  =====
Inverters on the six clips found inverted                   INVx1                6
Upward OR tree                                              OR4x1, NOR4xp25      5
Upward register after each OR4                              SDFHx1               4
Downward OR tree                                            OR4x1, NOR2xp33      3
Held flag for each pass, with its next state                SDFHx1, AOI21xp5     4
Core reset or clear                                         OR2x2                1
Clear synchronizer into ``clk``                             SDFHx1               2
Flag synchronizers into ``pclk``                            SDFHx1               4
Sticky bit, with its next state                             SDFHx1, AOI21xp5,    4
                                                            OR2x2, NOR2xp33
Write-1-to-clear decode                                     AND3x1               1
Clear request, held until both flags read 0                 SDFHx1, NOR2xp33,    3
                                                            OA21x2
STATUS bit 8 read term                                      AO21x1, INVx1        2
STATUS select, if no net of the read decode serves          NOR4xp25, AND3x1     3
Repeaters, one every 60 um on the four long nets            BUFx2                8
Hold buffers, two for each new flop                         HB1xp67              28
Total added                                                                      78
==========================================================  ===================  =====

Nothing is resized. Nothing needs to move if the new cells take the place of fill and decap cells, of which there
is plenty near each group.

========================================  ======  ======  =====  =====  =======  ==========================
Room within 10 um of                      Sites   Logic   Taps   Fill   Decap    Gaps that take an SDFHx1
========================================  ======  ======  =====  =====  =======  ==========================
Upward clips (130.1, 61.6 um)             27,380  10,840  74     796    15,670   397
Downward clips (298.5, 95.0 um)           22,940  9,027   64     763    13,086   311
STATUS bit 8 register (176.9, 141.5 um)   16,280  5,852   44     582    9,802    245
========================================  ======  ======  =====  =====  =======  ==========================

Frozen items
------------

Neither ECO touches a macro, a pin or the power grid. ECO A adds no flop and leaves the clock tree alone. ECO B adds
14 flops as sinks of six existing leaves and changes no cell of the tree. The new pins have no wires in the
parasitics, so the slew in the table is scaled by the load, counting 0.45 fF and 3 um of clock wire for each new
flop.

==========================  =============================  =====  =========  ===================  =====================
Leaf                        New flops                      Sinks  Load       Worst slew at SS     Scan chain
==========================  =============================  =====  =========  ===================  =====================
``clknet_leaf_12_clk``      upward held flag, one stage    18     +1.7 fF    25.5 to 28.4 ps      2, after 807
``clknet_leaf_10_clk``      one upward stage               4      +0.9 fF    25.0 to 26.6 ps      3, after 614
``clknet_leaf_25_clk``      two upward stages              23     +1.8 fF    26.8 to 29.5 ps      3, after 970 and 812
``clknet_leaf_43_clk``      downward held flag             15     +0.9 fF    26.5 to 27.8 ps      4, after 471
``clknet_leaf_29_clk``      clear synchronizer             30     +1.8 fF    28.3 to 30.9 ps      3, after 1225
``clknet_leaf_1_pclk``      four flag synchronizer stages, 28     +5.3 fF    25.1 to 33.0 ps      7, after 0
                            sticky bit, clear request
==========================  =============================  =====  =========  ===================  =====================

All six leaves stay far below the 70 ps clock slew limit. Each new flop joins the chain of the nearest register on
its leaf, right after it, and a synchronizer's two stages stay next to each other. The chains of ``clk`` grow by
eight flops and chain 7 by six, so the scan shift bench's chain table must be written again. Sign-off's ``[frozen]``
table for ECO B must list the 14 flops under its exceptions for the clock tree. The tree was not built with leaves
set aside for ECO B, as the specification's section Clock tree asks, so these leaves are simply the nearest ones.

Before freeze
-------------

ECO A needs no design-in change. For ECO B we recommend two changes before freeze. The specification should give
the upward pass a register after each four-input OR, since one register for the pass misses setup by about 66 ps.
The layout flow should also keep the ``clip`` nets (a don't-touch on them before placement), so that ECO B finds all
24 by name rather than six of them as complements. Both counts are far below the limit, so neither change is
needed to fit.

An earlier layout of the same clone, an hour older, gave 28 tie cells for ECO A and 76 instances for ECO B, with
the one-cycle upward tree short by 102 ps. The counts move by a few cells with each synthesis and layout.

Not checked
-----------

ECO B's logic was not written as RTL, simulated, placed, routed or checked for equivalence. Its repeaters and hold
buffers are estimates, and its timing rests on estimated wires and the SRAMs' typical views. Neither ECO was routed,
so the routing of the 29 tie nets and ECO B's nets is unchecked. The STATUS select decode was not looked for in the
layout. Hold at FF and the shift mode were not timed for either ECO.
