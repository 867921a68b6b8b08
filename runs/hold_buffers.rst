Hold buffers of the base layout
===============================

The routed base layout of commit c358bd6 carries 3,474 cells that the flow's hold repair added or turned into
delay cells, 7.0% of its 49,394 placed cells: 3,339 buffers named ``hold<N>`` and 135 input and rebuffer cells
resized to ``HB1xp67``. The layout of d26a118 had 3,835 buffers named ``hold<N>`` (7.6% of 50,650 cells), up from
2,795 on f1eeade, the step in which the macro clock taps moved. We traced every one of them to the hold path that
it serves and sorted them by cause. Nearly half serve the write data of three macros whose clocks are not early
enough at FF, and a third serve scan links between clock-gate domains. Two changes in the flow's own scripts took
the count to 752 on a trial layout. Both are in the flow since e9e1c21, and the base rebuilt with them carries
1,099 hold buffers, 2.3% of its 46,913 placed cells. Most of those that remain serve the input ports or were added
by the repair after global route on paths that meet without them.

How the count was made
----------------------

``scripts/hold_buffers.tcl`` is an OpenROAD session on the final DEF with the flow's SPEF (with the ``/`` in the
products' names turned into ``|`` on both sides, as in the ECO dry count), in one mode and corner. It finds every
cell named ``hold<N>`` and every ``HB`` delay cell, and for each one the worst hold path through its output. The
path gives the class (by its launch and capture), the early launch and late capture clocks, their leaves, and the
delay that all hold cells on the path add. A cell counts as needed where its path's slack less that delay falls
below the flow's hold margin of 10 ps. Each cell takes the class of the run in which its path fails by the most
without the hold cells. The session also writes every scan link (the flop or port that drives a scan input through
hold cells alone), the clock arrival of every leaf, the clock of every macro against its earliest driver, and the
worst path of each class. ``scripts/hold_buffers.py`` merges the runs into the tables below.

The runs were the functional and shift constraints at FF and at SS, and the layout constraints that the flow's
repair uses, at FF, each on two pinned cores::

   make -f scripts/hold.mk HOLD_LAYOUT=build/hold/c358bd6 HOLD_WORK=build/hold/base HOLD_CPUS=13-14 hold-buffers

``build/hold/c358bd6`` holds a copy of the flow's final DEF and SPEF. The base results of the current checkout
are the same files (equal checksums), because the flow has not changed since c358bd6. Each FF or SS session takes
about 10 minutes, most of it in the 3,474 path searches.

By class
--------

==============  =====  =====  ========================================  ===========  ===========
Class           Cells  Share  Needed by a sign-off mode                 Layout only  Met without
==============  =====  =====  ========================================  ===========  ===========
Into macros     1,566  45.1%  1,367 (func FF)                           0            199
Scan shift      1,222  35.2%  1,086 (func FF 1,060, func SS 26)         0            136
Input ports     435    12.5%  405 (func SS 204, func FF 201)            0            30
Flop to flop    229    6.6%   23 (func FF)                              0            206
Reset           16     0.5%   11 (shift SS)                             2            3
Test controls   5      0.1%   0                                         2            3
Output port     1      0.0%   0                                         0            1
Total           3,474         2,892                                     4            578
==============  =====  =====  ========================================  ===========  ===========

The classes are the path's launch and capture: a scan input (``SI``), a macro input pin, a data input of a
register fed from an input port, a register to register path, and paths from the reset pins or the reset
registers. The shares are of all 3,474 cells. Clock-gate enables, macro outputs and output ports need none.

By clock leaf
-------------

Hold cells serve capture pins at 203 of the 330 cells that drive clock pins (313 register leaves, 13 macro clock
buffers and 4 buffers in front of clock gates). The capture leaves with the most are the clock buffers of three
macros and the three ungated leaves of the cost and luma input registers.

======================================  ============  =========  ==========  =====  ===============================
Capture leaf                            Domain        Registers  Clock (ps)  Cells  Largest classes
======================================  ============  =========  ==========  =====  ===============================
u_upward_accum_u_macro_clock_buffer     clk, ungated  macro      139.9       690    into macros 690
u_upward_result_0_u_macro_clock_buffer  clk, ungated  macro      153.3       505    into macros 505
u_downward_cost_u_macro_clock_buffer    clk, ungated  macro      127.5       251    into macros 251
clkbuf_leaf_17_clk                      clk, ungated  24         161.8       108    input ports 108
clkbuf_leaf_14_clk                      clk, ungated  26         164.5       106    input ports 106
clkbuf_leaf_15_clk                      clk, ungated  19         163.4       88     input ports 88
clkbuf_leaf_3__10857_                   downward      32         146.6       70     flop to flop 41, scan shift 29
clkbuf_leaf_6__10857_                   downward      32         149.1       69     flop to flop 35, scan shift 30
u_union_find_u_macro_clock_buffer       clk, ungated  macro      148.0       67     into macros 67
clkbuf_leaf_39_clk                      clk, ungated  26         155.2       64     scan shift 64
clkbuf_leaf_37_clk                      clk, ungated  26         159.8       56     scan shift 56
clkbuf_leaf_18_clk                      clk, ungated  27         160.4       52     scan shift 36, flop to flop 16
======================================  ============  =========  ==========  =====  ===============================

The clock is the mean of the early and late arrival at FF in functional mode.

The registers of ``clk`` fall into the domains of the five clock gates and the ungated rest, clocked at different
times at FF:

==========================  ======  =========  ==========
Domain (clock gate)         Leaves  Registers  Clock (ps)
==========================  ======  =========  ==========
``u_upward_pass``           80      2,228      144.7
``u_tree_builder``          79      2,485      146.3
``u_downward_pass``         79      2,483      146.8
``clk``, ungated            43      1,136      159.5
``u_winner_select``         9       277        160.1
``u_disparity_output``      2       55         162.3
``pclk``, ungated           21      589        50.9
==========================  ======  =========  ==========

The builder, the upward pass and the downward pass sit behind their clock gates, two levels below the ``clk``
pin, and their registers are clocked 13 to 15 ps before the 1,136 ungated registers on average. A path between a
gated and an ungated register shares only the top of the tree, so the ±5% derate also applies to the rest of both
clock paths, about 14 ps at FF.

Macro inputs
------------

The macros' write data needs 50 ps of hold at every corner, while a register's clock-to-output delay at FF is
about 40 ps. ``flow/cts_macro_attach.tcl`` therefore hangs each macro's clock on the tree at a tap where it comes
at least 40 ps before its earliest driving register. It measures that lead at SS, late clock against late clock.
The hold check compares the driver's early clock with the macro's late clock at FF, where the lead is about half
as large and the derate takes another 20 ps. In the routed base layout no macro is more than 25 ps ahead of its
drivers in that comparison, and three of the four 256x256 macros are behind them:

=====================  ======================  ===================  =====
Macro                  Lead at SS, late        Lead for hold at FF  Cells
                       against late (ps)       (ps)
=====================  ======================  ===================  =====
``u_upward_accum``     25.5                    -20.6                690
``u_upward_result_0``  2.3                     -34.8                505
``u_downward_cost``    41.5                    -6.1                 251
``u_union_find``       12.1                    -24.1                67
``u_tree_order_1``     17.0                    -20.6                39
``u_winner_1``         44.8                    3.0                  6
``u_winner_0``         39.4                    -1.6                 5
``u_edge_list_0``      69.5                    9.0                  2
``u_raw_cost_0``       54.5                    7.3                  1
``u_edge_list_1``      92.4                    23.8                 0
``u_raw_cost_1``       62.6                    13.3                 0
``u_tree_order_0``     65.1                    8.0                  0
``u_upward_result_1``  93.8                    24.9                 0
=====================  ======================  ===================  =====

The lead is the earliest driving register's clock less the macro's clock (``wclk`` for the union-find file).

``u_downward_cost`` met the 40 ps at SS (41.5 ps in the routed layout), and is still 6 ps behind its drivers for
hold at FF. Four macros found no tap with the lead when the tree was built (from the clock tree step's log),
because the macros at the ends of the row choose first and take the upper nets, three taps to a net:

.. code-block:: text

   Macro u_union_find.u_macro clocked at 276.3 ps from clknet_leaf_0_clk over 5 feeders, above leaf clkbuf_leaf_17_clk; earliest driver 286.7 ps
   Macro u_tree_order_1.u_macro clocked at 276.9 ps from clknet_3_0_0_clk over 0 feeders, above leaf clkbuf_leaf_12_clk; earliest driver 291.0 ps
   Macro u_upward_accum.u_macro clocked at 265.8 ps from clknet_2_0_0_clk over 1 feeders, above leaf clkbuf_leaf_24_clk; earliest driver 289.5 ps
   Macro u_upward_result_0.u_macro clocked at 292.8 ps from clknet_2_0_0_clk over 2 feeders, above leaf clkbuf_leaf_31_clk; earliest driver 289.5 ps

A typical write data pin then takes five hold cells (the worst macro path, from the FF run):

.. code-block:: text

   Startpoint: u_aggregation_core.u_upward_pass.result_slice_a[61]$_DFFE_PP_
   Endpoint: u_upward_result_0.u_macro
    134.4  134.4   clock network delay (propagated)
     38.3  172.7 ^ u_aggregation_core.u_upward_pass.result_slice_a[61]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     14.1  186.7 ^ hold7205/Y (BUFx2_ASAP7_75t_R)
     10.8  197.6 ^ hold7206/Y (BUFx2_ASAP7_75t_R)
     15.0  212.6 ^ hold7207/Y (BUFx4_ASAP7_75t_R)
     16.0  228.6 ^ hold7208/Y (BUFx4_ASAP7_75t_R)
     12.1  240.7 v _36419_/Y (INVx2_ASAP7_75t_R)
     25.9  266.6 v hold9805/Y (BUFx2_ASAP7_75t_R)
      0.7  267.3 v u_upward_result_0.u_macro/wd_in[61] (fakeram7_256x256)
    164.7  164.7   clock network delay (propagated)
     -6.5  166.2   clock reconvergence pessimism
     50.0  216.2   library hold time
           51.1   slack (MET)

Without its five hold cells the path would miss by 29 ps. On the layout of d26a118, where three macros found no
tap with the lead (``runs/layout_first_route.rst``), 1,683 cells serve macro inputs. The layout of f1eeade, where
every macro had one, is no longer kept, so we could not count its share.

Scan links
----------

The chains are stitched by location alone, in strips from west to east and in bands within a strip, so a chain
passes freely between registers of different clock gates. Of the 9,249 links, 733 join two domains, and they
carry 995 of the 1,274 hold cells on scan links:

=========================  =====  ===============  ==========  =====================
Link                       Links  With hold cells  Hold cells  Mean absolute skew
=========================  =====  ===============  ==========  =====================
Same leaf                  6,056  51               51          0.2 ps
Other leaf, same domain    2,450  183              194         1.3 ps
Other domain               733    502              995         10.0 ps
From a scan input port     10     8                34
=========================  =====  ===============  ==========  =====================

A link from a gated register to an ungated one is the worst case, with the capture 12 to 15 ps later on average
and little common clock path to credit:

=====================  =====================  =====  ==========  ===============
Launch domain          Capture domain         Links  Hold cells  Mean skew (ps)
=====================  =====================  =====  ==========  ===============
``u_upward_pass``      ``clk``, ungated       136    342         14.3
``u_upward_pass``      ``u_downward_pass``    99     205         2.7
``u_downward_pass``    ``clk``, ungated       56     158         11.9
``u_tree_builder``     ``clk``, ungated       51     94          12.2
``u_downward_pass``    ``u_upward_pass``      97     94          -2.6
``clk``, ungated       ``u_downward_pass``    56     33          -11.8
``clk``, ungated       ``u_tree_builder``     51     30          -12.2
``u_downward_pass``    ``u_downward_pass``    2,320  107         0.0
``u_upward_pass``      ``u_upward_pass``      1,988  80          0.0
``u_tree_builder``     ``u_tree_builder``     2,425  45          0.0
``clk``, ungated       ``clk``, ungated       881    12          0.0
=====================  =====================  =====  ==========  ===============

The skew is the capture register's mean clock less the launch register's. A link runs from a register's output
through any buffers and inverters on it to the next scan input. A typical case is the similarity table,
whose upward pass copy (gated) and crossing copy (ungated) sit side by side and follow each other in a chain. The
chain runs from the gated copy to the ungated one, 1.7 um apart, and needs three hold cells:

.. code-block:: text

   Startpoint: u_aggregation_core.u_upward_pass.upward_table[197]$_SDFFE_PP1P_
   Endpoint: u_table_crossing.pending_table[197]$_SDFFE_PP1P_
    131.1  131.1   clock network delay (propagated)
     44.5  175.6 v u_aggregation_core.u_upward_pass.upward_table[197]$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_R)
     17.8  193.4 v hold8645/Y (BUFx2_ASAP7_75t_R)
     11.7  205.1 v hold8646/Y (BUFx2_ASAP7_75t_R)
     11.5  216.6 v hold9504/Y (BUFx2_ASAP7_75t_R)
      0.0  216.6 v u_table_crossing.pending_table[197]$_SDFFE_PP1P_/SI (SDFHx1_ASAP7_75t_R)
    172.5  172.5   clock network delay (propagated)
      8.0  180.5   clock uncertainty
     -6.5  173.9   clock reconvergence pessimism
      8.5  182.5   library hold time
           34.1   slack (MET)

The functional path between the same two registers runs the other way, from the ungated copy to the gated one,
and meets hold by 51.3 ps without any cell.

Input ports
-----------

The cost and luma input registers sit at the ungated leaves ``clkbuf_leaf_14_clk``, ``_15_`` and ``_17_``, about
20 ps after the mean register clock (143 ps at FF), from which the port budgets count. With a minimum input delay
of 0 and the derate on both sides, the worst of these inputs would miss by 51.5 ps without its delay cells. The
repair turned 116 of their input buffers into ``HB1xp67`` delay cells and added hold buffers behind them, 435 cells
in all (394 for the cost and luma ports, 41 for the APB inputs). We leave this class as it is, since it
follows from the port budgets.

Paths that meet without their buffers
-------------------------------------

For 578 cells the worst path through them meets hold at FF and at SS, in both modes, on the routed layout's own
parasitics, even without the hold cells on it. Most are on register paths (206, of which 148 run from the upward
to the downward pass) and on macro inputs (199). By their numbers, 364 of them came from the repair
after global route (of 1,054 that it added) and 174 from the repair after the clock tree (of 2,268), both of which
work on estimated wires. We did not trace this further.

Shift mode
----------

In shift mode the clock gates' test enable is held at 1, and the timer then passes no clock through them
(``runs/clock_checks_first.rst`` found the same for the skew check). Only 1,725 of the 9,253 registers have a clock
there, and 2,949 of the hold cells lie on no timed shift path. The scan inputs are timed in functional mode
instead, because the library's ``SDFH`` cells also carry a hold check on ``SI`` without a condition, and the same
clock edges meet there. The classes above therefore come from functional mode for scan links.

Changes
-------

Both changes are in the flow's scripts, and leave the RTL, the constraints and the repair margin as they are. The
flow has carried both since e9e1c21.

1. Macro clock taps early enough for hold at FF (``flow/cts_macro_attach.tcl``). The lead must be judged where
   the check is made: at FF, with the earliest driver's early clock against the macro's late clock, and about 15 ps
   there is enough for every macro input in this layout. In the script's own measure (SS, late against late)
   that is ``macro_clock_lead`` of 75 ps in place of 40. The middle macros then need room on the upper nets, so
   ``taps_per_net`` goes from 3 to 5. A cleaner form measures the lead at the fast corner directly and lets the
   three 256-bit macros choose first.
2. Chains ordered by clock domain (``flow/scan_stitch.tcl``). Within each chain's strip the flops are grouped by the
   clock gate above them (or the port), with one pass down and up the strip for each group, ungated first, so a
   chain crosses between domains only a few times. Units that the stitcher keeps together (a flop and the only
   flop it feeds) go with the domain of their first flop.

We expected the first change to remove nearly all of the 1,566 cells on macro inputs and the second about 1,000
of the 1,222 on scan links, which the trial below bore out.

Trial
-----

We ran the changes on copies of the two scripts in the stock flow on two cores, from the base's own floorplan
(the chains are stitched after the first global placement) or placement (the taps are hung after the tree is
built). Both changes together and the chain change alone went through routing, the tap change alone through
global route. The analysis above was then run on the final layout with both changes.

========================================  ===========  ==========  ============  ===========
Run                                       Added by     Hold cells  Setup at SS   Hold at FF
                                          the repairs  final       (ps)          (ps)
========================================  ===========  ==========  ============  ===========
Base flow (c358bd6)                       3,322        3,474       +35.4         +9.7
Macro taps 75 ps ahead, 5 taps a net      2,587        not routed  +43.1 (est.)
Chains by clock domain                    978          1,112       +23.2 (est.)
Both changes                              619          752         +45.9         +10.0
========================================  ===========  ==========  ============  ===========

The second column counts the buffers that the repairs after the clock tree and after global route added, from the
flow's logs. The final count also holds the cells added in detailed routing and the buffers resized to delay cells.
Setup and hold are the functional mode's, on the flow's SPEF in our own session (the sign-off figures for the base
are +41.0 ps and +8.0 ps). Where the layout was not routed, the setup figure is the flow's estimate after global
route.

With both changes the layout has 752 hold cells, 1.6% of its 47,174 placed cells. Every macro comes at least
14.9 ps before its earliest driver for hold at FF, and the macro inputs keep 8 cells, all on paths that meet
without them. Only 38 scan links join two domains, with 40 cells, and the scan class falls from 1,222 to 193. What
remains is mostly the input ports (377) and register paths that meet without their cells (147):

=============  =====  ======  ===========
Class          Cells  Needed  Met without
=============  =====  ======  ===========
Input ports    377    348     29
Scan shift     193    167     26
Flop to flop   147    0       147
Test controls  14     0       14
Reset          13     12      1
Into macros    8      0       8
=============  =====  ======  ===========

The clock checks of the project (``make -f scripts/clock.mk`` on the trial's DEF) passed in both modes at SS, TT
and FF. The worst tree pin reads 62.5 ps at SS (62.8 ps on the base), the register skew is 26.6 ps at SS
(27.7 ps), and the macros are clocked 59 to 121 ps before the register mean at SS (4 to 88 ps on the base). The
router left no violations. The earlier macro clocks cost the write paths setup, but the read paths gain more, and
the worst setup slack rose by 10.5 ps.

The chain change alone moved the placement, and with it the tree, and there every macro happened to find a tap
40 ps ahead. Its macro inputs then took 395 cells, so the tap outcome depends on the placement as much as on the
setting. The tap change alone removed 735 of the 3,322 buffers, and left ``u_upward_result_0`` 14 ps ahead at SS,
since the upper nets near it were taken.

Rebuilt base
------------

The base rebuilt with the flow of e9e1c21 (both changes, and the clip cells kept for ECO B) was counted with the
same five runs::

   make -f scripts/hold.mk HOLD_LAYOUT=build/hold/fresh HOLD_WORK=build/hold/fresh/out HOLD_CPUS=13-14 hold-buffers

It has 1,099 hold buffers and no other delay cells. The repair after the clock tree added 422 and the repair after
global route 671.

==============  =====  =====  ================================  ===========  ===========
Class           Cells  Share  Needed by a sign-off mode         Layout only  Met without
==============  =====  =====  ================================  ===========  ===========
Flop to flop    471    42.9%  48 (func FF)                      0            423
Input ports     390    35.5%  388 (func FF)                     0            2
Scan shift      188    17.1%  141 (func FF 133, shift FF 8)     0            47
Into macros     23     2.1%   6 (func FF)                       0            17
Reset           13     1.2%   11 (shift SS 9, shift FF 2)       0            2
Out of macros   7      0.6%   0                                 0            7
Output ports    5      0.5%   0                                 0            5
Test controls   2      0.2%   0                                 1            1
Total           1,099         594                               1            504
==============  =====  =====  ================================  ===========  ===========

Every macro is now ahead of its earliest driver for hold at FF, by 1.1 ps (``u_winner_0``) to 59.4 ps
(``u_upward_result_0``). Of the 9,249 scan links 38 join two domains, with 24 hold buffers, and the 7,108 links
within one leaf need none. The ungated registers now come 1 to 11 ps after the gated ones (tree builder 147.7 ps,
upward pass 155.0 ps, downward pass 157.3 ps, ungated 158.3 ps, at FF).

The largest class is now register paths, and 423 of its 471 buffers sit on paths that meet hold at FF and SS
without them, most on paths from the upward to the downward pass (256) and from ungated registers into the
upward pass (142). By their numbers, 398 of them came from the repair after global route, which reported 19
endpoints with hold violations on its estimated wires (the worst at -0.2 ps) and added 671 buffers before every
path had the 10 ps margin. We tried the rebuilt base's clock tree without that repair
(``SKIP_INCREMENTAL_REPAIR=1``, through routing on copies of the flow). It then has 428 hold buffers, but
functional hold misses by 6.5 ps at FF and shift hold by 1.4 ps, so the repair is needed for a few paths and its
margin covers the estimate's error in both directions. We leave it as it is.

The largest class that sign-off needs is the input ports (388). The cost and luma input registers sit at the
ungated leaves ``clkbuf_leaf_4_clk`` and ``clkbuf_leaf_5_clk`` (201 and 179 buffers), about 11 ps after the mean
register clock (154 ps at FF) from which the port budgets count, with a minimum input delay of 0. A smaller count
would need either those registers clocked nearer the mean or a minimum input delay taken from the neighbouring
block, which is a change of the port budgets.

Not checked
-----------

- Sign-off was not run on the trial layout, nor the scan shift simulation, the floorplan and scan check or the ECO
  dry counts. The trial's chain record was not compared with the base's.
- The layout of f1eeade (2,795 buffers) is no longer kept, so its classes were not counted. On the layout of
  d26a118 (3,835) we ran the functional mode at FF only: 1,683 cells serve macro inputs, 1,308 scan links, 573 input
  ports, 254 register paths and 2 reset paths, and 15 lie on no timed path.
- In shift mode the timer passes no clock through the clock gates, so 7,528 registers have none there. We did not
  check whether the sign-off command's timer does the same. If it does, its shift-mode hold covers only the ungated
  registers.
- The slack without the hold cells subtracts their cell delays, and leaves out the wire and load that removing them
  would change. For an input buffer turned into a delay cell it subtracts the whole delay, about 5 to 10 ps more
  than a plain buffer would take.
- We did not find why the ungated registers of c358bd6 come 13 to 15 ps after the gated ones, nor trace the 578
  cells there that are met without to a cause beyond the repair step that added them.
- The run without the repair after global route was timed in our own session only, at SS and FF in both modes.
- The macros have typical timing views only, so every macro figure is an estimate.

The analysis refuses bad inputs. Each of these exited non-zero:

=================================================  ======================================================
Input                                              Result
=================================================  ======================================================
SPEF without the wires of ``hold10000``'s output   ``driver hold10000/Y at hold buffer hold10000 has no
                                                   parasitics``
Layout folder without a SPEF                       ``No rule to make target .../6_final.spef``
Tables without the shift mode at SS                ``hold: missing table .../buffers_shift_SS.tsv``
=================================================  ======================================================
