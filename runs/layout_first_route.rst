First clock tree and route
==========================

The placed design (``3_place.odb`` of ``make flow-place``) was taken through clock tree synthesis, global and
detailed routing, fill and GDS with ``make -f tools/flow.mk flow-finish``, on eight pinned cores. Timing was
then read by ``signoff run signoff/tree_aggregator.toml --only slack,electrical,clocks`` on the final DEF and
GDS (``6_final.def``, ``6_final.gds``). All figures of this record come from those two commands, the flow's
stage summaries (``cts_summary.txt`` and ``grt_summary.txt`` in the flow's reports) and its logs.

.. image:: layout_first_route.png
   :width: 100%

Clock tree
----------

The tree is built from BUFx12f cells in LVT, with clock wires estimated on M5. The builder chose its own
topology: up to eight levels from the ``clk`` pin on the north edge to the registers, with the five clock
gates two levels below the pin, and 264 buffers for ``clk`` and 12 for ``pclk``. As built, before the macros
were hung on it and before repair, it reported 264 to 280 ps of latency and 16.7 ps of skew at SS. We did
not lay a trunk of our own along the north band.

The macros' clock pins are taken off the clock before the tree is built and hung on the register tree after
it, each through a buffer of its own beside its clock pin. The tap is the lowest net above the nearest leaf
at which the macro's clock comes at least 40 ps before that of the earliest register that drives it, at SS.
A tap more than 20 um away feeds the macro's buffer through a chain of buffers, one at least every 40 um,
the first beside the tree buffer below the tap. No tree net takes more than three taps, and the macros at
the ends of the row choose first. We came to this in six steps, each judged on the same placement.

==============================================  ===============================================
Macro clock pins                                Result
==============================================  ===============================================
Straight on the net above the nearest leaf      four macros (100 fF) on one net, clock skew
                                                204 ps, 6,170 hold buffers in repair
Own buffer beside the leaf                      macros level with the ungated leaves but 28 ps
                                                later than the gated registers that drive them,
                                                1,091 write data pins short of hold at FF before
                                                repair, worst -35 ps
Own buffer at a tap 40 ps ahead of the drivers  no macro pin short of hold, but the long branches
                                                to the taps broke the clock slew limit at 14 pins,
                                                by up to 60 ps (estimated wires)
The same with a buffer at least every 40 um     sign-off passed (commit f1eeade), but on the
                                                extracted layout six tree pins of one net with
                                                five taps read up to 82.5 ps at SS
A buffer every 20 um, at most two taps a net,   feeder chains too slow: taps climbed to the
port net excluded                               clock port's net, a macro came 50 ps after its
                                                drivers, 4,086 hold buffers
Branches over 20 um fed every 40 um, at most    every tree pin at most 66.6 ps at SS, ten of
three taps a net, end macros first              thirteen macros 20 to 90 ps ahead of their
                                                drivers, 3,835 hold buffers (commit d26a118)
==============================================  ===============================================

Three macros, ``u_tree_order_0``, ``u_tree_order_1`` and ``u_upward_result_0``, found no tap with the lead
once the nets above them were taken. They are clocked level with their drivers or, for ``u_tree_order_0``,
21 ps after them, so their inputs took hold buffers.
Of the final hold buffers, the last ones of each chain drive 588 scan inputs and 288 data inputs, the rest
logic inputs and macro pins.

Layout constraints
------------------

The flow times one mode, from ``constraints/tree_aggregator_layout.sdc``. The first routed run used the
functional constraints with only ``scan_en`` freed and timed from the clock edge. Sign-off then failed in
shift mode only:

.. code-block:: text

   fail removal/shift/SS: -0.072773 ns (at least 0), rst_n to u_core_reset_sync.stages[0]$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
   fail hold/shift/FF: -0.002717 ns (at least 0), rst_n to crossing_reset$_DFF_P_/D; 1 of 20289 endpoints miss

In shift mode the reset pins are plain inputs on their clocks, and ``scan_mode`` switches the reset bypass,
while the functional constraints drop the pins' hold checks and hold ``scan_mode`` at 0. The removal path has
one input buffer between ``rst_n`` and the first synchronizer stage, which is clocked 54 ps after the mean
arrival. The layout constraints now also free ``scan_mode`` and give both reset pins hold and removal checks
from the clock edge, and the flow's hold repair fixed both paths. A constant ``scan_mode`` with a false path
left the clock gates' test inputs unconstrained, which the placement checks refused, so it is timed like
``scan_en`` and cut only towards ``pclk``. The sign-off constraints are unchanged.

Results
-------

Slack is sign-off's, on extracted wires. The global route figures are the flow's estimates.

==================================================  ==================  ==================  ==================
Figure                                              First route         Layout SDC fixed    Final
==================================================  ==================  ==================  ==================
Commit                                              ed79471             f1eeade             d26a118
Setup at SS, func (WNS, TNS)                        +34.3 ps, 0         +41.0 ps, 0         +56.8 ps, 0
Hold at FF, func                                    +7.7 ps             +9.2 ps             +8.7 ps
Hold at SS, func                                    +21.5 ps            +30.0 ps            +27.9 ps
Setup at SS, shift                                  +682.6 ps           +672.2 ps           +659.5 ps
Hold or removal at SS, shift                        -72.8 ps            +30.0 ps            +27.9 ps
Hold or removal at FF, shift                        -51.8 ps            +9.2 ps             +8.7 ps
Clock skew (sign-off)                               44.3 ps             34.8 ps             31.3 ps
Mean insertion delay of ``clk`` at SS, TT, FF       258, 189, 152 ps    260, 191, 153 ps    251, 184, 148 ps
Port register skew                                  30.7 ps             22.6 ps             20.1 ps
Clock slew at register pins (TT)                    34.6 ps             36.1 ps             36.1 ps
Worst clock tree pin slew at SS (flow extraction)   not read            82.5 ps             66.6 ps
Setup at SS after global route (estimate)           +26.6 ps            +26.9 ps            +28.3 ps
Global route overflow                               0                   0                   0
Router violations                                   0                   0                   0
Hold buffers                                        not counted         2,795               3,835
Sign-off checks slack, electrical, clocks           FAIL, PASS, PASS    PASS, PASS, PASS    PASS, PASS, PASS
==================================================  ==================  ==================  ==================

Sign-off's electrical check passed at 82.5 ps as well. We read the slew of every tree pin ourselves, from
the flow's extraction at SS, because the 70 ps limit must hold on all of them, not only at register pins.

The worst setup path of ``clk`` runs from ``loop_similarity`` to a ``product_y`` register of an upward lane,
through the weighted product, in one cycle. The worst hold ends are scan inputs and lane registers at the
flow's hold margin of 10 ps.

========================================  ======================================================
Final layout                              Value
========================================  ======================================================
Placed cells (no taps, fill or macros)    50,650: 9,252 flops, 5 clock gates, 12,391 inverters,
                                          5,606 buffers (3,835 for hold, 326 in the clock tree,
                                          50 of them for the macros), 23,396 other logic
SLVT cells                                4,691 (9.3%)
Taps and end caps, fill and decap cells   5,707, 119,850
Utilization (cells, taps, macros)         48%
Wire length                               382,772 um (M2 57,930, M3 104,878, M4 82,528,
                                          M5 63,741, M6 51,590, M7 22,104, none above M7)
========================================  ======================================================

========================================  ============
Stage                                     Run time
========================================  ============
Floorplan and power grid                  4.4 s
Placement                                 18.8 s
Clock tree and repair                     21.1 s
Global route and repair                   10.1 s
Detailed route                            8.5 s
Fill                                      1.3 s
Final report and extraction               5.7 s
GDS                                       13.2 s
Sign-off: slack, electrical, clocks       about 7 min
========================================  ============

``signoff run signoff/tree_aggregator.toml --only placement,macros,grid,routing`` passed on the layouts of
f1eeade and d26a118 (routing: 6 of 6 items, 382,380 and 382,770 um of wire).

Not checked here
----------------

DRC and LVS of the GDS, IR drop, power, the equivalence of the routed netlist and the scan chains' flush
were not run. Timing rests on the macros' typical views with a 10% derate, so every slack is an estimate.
The flow's estimate after global route reads the clock slew higher than extraction does (up to 120 ps on
the layout of f1eeade), so it cannot judge the limit. The flow extracts one RC corner, which the slew
figure above also uses. The tree builder's trunk is not the planned one along the north band, and the
number of hold buffers, most of them on scan paths, has not been worked on.
