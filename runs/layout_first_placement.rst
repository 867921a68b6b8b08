First floorplan and placement
=============================

The first layout run took the first synthesized netlist of the complete RTL (``build/syn/tree_aggregator.v``,
42,404 cells, 9,228 registers) through floorplan, power grid, scan insertion and placement with
``make flow-place``, at the slow corner (SS) under the functional constraints, with estimated wires and ideal
clocks. The figures below come from ``make flow-report``, ``make flow-congestion`` and ``make flow-check``.

.. image:: layout_first_placement.png
   :width: 100%

Floorplan
---------

The outline is sized from the netlist so that cells, taps and macros fill 47% of the core at the start. The
die is 363.74 x 145.53 um (2.50:1) and the core 359.42 x 141.21 um. The macros stand in one row along the
south edge, in the order of the plan, and the five channels that their pins face are 28.6, 28.6, 34.3, 28.6
and 34.3 um wide (west to east). Tapcell placed 1,875 taps and 3,832 end caps. They take 0.33% of the
core, which the sizing now allows for in place of a first guess of 0.45%, and signoff's early run found
every cell within reach of a tap.

==========================  =====  ==========  ============
Macro                       Turn   x (um)      Pins face
==========================  =====  ==========  ============
u_edge_list_0, _1           R0     30.672      west
u_union_find                R0     30.672      west
u_raw_cost_0                MY     40.608      east
u_raw_cost_1                R0     85.536      west
u_tree_order_0, _1          MY     103.680     east
u_upward_accum              R0     146.448     west
u_upward_result_0           MY     181.008     east
u_upward_result_1           R0     242.784     west
u_downward_cost             MY     277.344     east
u_winner_0, _1              R0     344.864     west
==========================  =====  ==========  ============

Scan
----

All 9,224 flops became SDFH after the floorplan; the four flops of the two reset synchronizers have an
asynchronous clear and stay out of the chains. After the first global placement the flops were stitched into
chains 0 to 6 (1,234 flops each, on ``clk``) and chain 7 (586 flops, on ``pclk``). The four
synchronizers each sit as first and second stage next to each other in their chain, and no chain ends on a
first stage. Every chain has an even length and ends on a buffer; an odd one would end on an inverter. The
order of each chain, with the polarity that each flop holds against its scan input, is written to
``scan_chains.tsv`` beside the placed database.

Legalization loss
-----------------

Over several draws of the global placement (``-random_seed``) the placed worst slack spread widely. The worst
draw lost 384 ps on 21 endpoints, all in one downward lane's multiplier. Comparing the placement before and
after legalization showed cells that global placement had left over the macros, most of them buffers of its
timing mode, moved by up to 36 um to the far side of a macro. We placed to 5% overflow in place of the stock
10% and added a setup repair after legalization (``flow/place_repair.tcl``), followed by a second
legalization.

==============================================  ==============  ==========  ============
Placement                                       Draw            WNS (ps)    TNS (ps)
==============================================  ==============  ==========  ============
10% overflow, no repair                         2               +52.2       0
10% overflow, no repair                         3               -383.7      -5,319.8
5% overflow, no repair                          3               -25.9       -52.7
5% overflow, repair after legalization          1               +44.6       0
5% overflow, repair after legalization          2               +35.4       0
5% overflow, repair after legalization          3               +58.1       0
5% overflow, repair after legalization          4               +45.9       0
==============================================  ==============  ==========  ============

The repair of the final run resized 5,211 cells (2,826 of them to another threshold), added 569 buffers,
removed 952 and took 0.4% of area off. The SLVT share stays at 4.64% of cells (``tclsh scripts/slvt_share.tcl``).

Channel widths and density
--------------------------

The west channel holds almost no cells below the top of its stack, and the cost input channel few, while the
upward and downward lane channels are the fullest (about 31% and 24% cell density against 0% and 12%). We tried
channel weights of 0.6, 0.8, 1.4, 1.0 and 1.3 in place of 1.0, 1.0, 1.2, 1.0 and 1.2. Over three draws it
gave +45.9, +61.6 and +37.8 ps against +44.6, +35.4 and +58.1 ps, and the same wire length (464,000 to
478,000 um), so the channels stay as planned. A placement density of 0.30 spread the cells and lengthened the
wire by 10%; 0.40 stays.

Result
------

=================================  =====================================
Figure                             Value
=================================  =====================================
Die, core                          363.74 x 145.53 um, 359.42 x 141.21 um
Utilization at the start           47.0%
Utilization placed                 47.3%
Placed cells (no taps, macros)     45,196 (9,224 scan flops, 5 clock gates)
Worst setup slack at SS, ``clk``   +42.9 ps
Worst setup slack at SS, ``pclk``  +4,775.4 ps
Total negative slack               0
Trial global route                 no overflow, 10.8% of tracks used
Tightest gcell                     92%, over the south end of u_upward_result_1
Floorplan check                    pass
=================================  =====================================

The placement checks of the flow passed: every macro fixed, inside the core and apart, every supply pin on
its net with one connected grid, and no unconstrained endpoint. ``signoff run --early`` on the placed DEF
passed lock, placement (taps), constrained and exceptions. Its sdc check first failed on the scan ports'
functional budgets, and passed once the constraints gave them their clock's stream budget (SIGNOFF PARTIAL,
5 of 5 checks passed).

Checks seen to fail
-------------------

Each check of the layout was run once on a damaged input and failed as it should.

=====================================  ============================================  ===========================================
Check                                  Damage                                        Outcome
=====================================  ============================================  ===========================================
``scripts/check_floorplan.tcl``        ``u_raw_cost_0`` turned to R0,                exit 1: pins facing west, channel 1.6 um,
                                       ``cost_data[5]`` on the north edge,           pin off the west edge, MAX_ROUTING_LAYER
                                       settings routing to M8                        not M7
``scripts/check_floorplan.tcl``        one SI pin taken off its net                  exit 1: chain 7 broken, its flops on no chain
``flow/place_checks.tcl``              a macro turned and unfixed, another on top    FLW-0930: macros not fixed, turned,
                                       of it, one cell's VDD pin disconnected        overlapping; pin off VDD; grids in parts
``flow/place_checks.tcl``              the output delay of ``disp_valid`` removed    FLW-0930: one unconstrained endpoint
``make flow-synth``                    a false path from a port that is not there    stops on STA-0366 and STA-0471
=====================================  ============================================  ===========================================

Not run or checked here: hold, the clock tree, routing, IR drop and the power grid's via spacing, which
come with the later stages. Timing rests on the macros' typical views with a 10% derate and is an estimate.
