Power recovery of the compact derivative
========================================

The compact derivative must stay within 75 mW at TT in ``func`` over the whole sustained workload, and release 1.3
measured 85.1 mW. The recovery gates each macro clock pin by its access first, then takes back standard-cell power
where the report shows waste. The figures below come from sign-off's power check, split by
``scripts/power_breakdown.py``, and from the macro access monitors that ``make macro-duty`` and ``make gate-cover``
bind into the bench (the tools notes give the recipes).

Before: release 1.3
-------------------

The layout is release 1.3's compact layout, built at commit a0299f0 (final DEF md5 d99eb1df). Sign-off's power check
alone ran on it into ``build/signoff/compact-power-r13``, on the workload run ``test=workload,cases=cases`` at TT in
``func``, with 100% of 203,314 pins annotated. Its figures equal those of release 1.3's recorded sign-off to every
digit.

=============================================  ======
Figure (``build/signoff/compact-power-r13``)   mW
=============================================  ======
Total (power_mw)                               85.075
Internal                                       45.822
Switching                                       7.551
Leakage                                         1.702
Clock                                           4.501
Sequential                                      9.338
Combinational                                   5.635
Macro                                          65.600
Macro, Liberty (instance table)                35.600
Macro, power.macro_mw adder                    30.000
Standard cells (instance table)                19.475
=============================================  ======

The instance table holds each macro's Liberty power only. The report's macro figure is 30.000 mW above their sum,
which is the adder of the locked limits (4 x 3 + 9 x 2 mW). Every single-port macro draws about 2.40 mW of internal
power and the union-find file 4.80 mW, whatever its access, since the clock pin costs its energy on every edge.

=========================  =================  ========  =========  =======  ========
Macro (same run)           Cell               Internal  Switching  Leakage  Total mW
=========================  =================  ========  =========  =======  ========
u_edge_list_0.u_macro      fakeram7_256x32       2.399      0.002    0.129     2.530
u_edge_list_1.u_macro      fakeram7_256x32       2.399      0.001    0.129     2.529
u_union_find.u_macro       fakeregfile_64x64     4.797      0.011    0.129     4.937
u_raw_cost_0.u_macro       fakeram_256x128       2.412      0.010    0.129     2.551
u_raw_cost_1.u_macro       fakeram_256x128       2.412      0.008    0.129     2.549
u_tree_order_0.u_macro     fakeram7_256x32       2.399      0.020    0.129     2.549
u_tree_order_1.u_macro     fakeram7_256x32       2.400      0.011    0.129     2.540
u_upward_accum.u_macro     fakeram7_256x256      2.410      0.027    0.129     2.566
u_upward_result_0.u_macro  fakeram7_256x256      2.412      0.038    0.129     2.579
u_upward_result_1.u_macro  fakeram7_256x256      2.412      0.031    0.129     2.572
u_downward_cost.u_macro    fakeram7_256x256      2.410      0.077    0.129     2.616
u_winner_0.u_macro         fakeram_256x64        2.403      0.013    0.129     2.545
u_winner_1.u_macro         fakeram_256x64        2.403      0.005    0.129     2.537
All macros                                                                    35.600
=========================  =================  ========  =========  =======  ========

The standard cells are split by the unit that their instance name gives. The group of a cell follows from its name
and type (registers are sequential, clock gates, clock tree buffers and the macros' clock buffers are clock, and the
rest is combinational), and the three groups add up to the report's figures within 0.001 mW. Synthesis flattened
most of the combinational logic into cells without a unit in their names, which stand in their own row.

==============================  ======  =====  ==========  =============  ========
Unit (same run)                 Cells   Clock  Sequential  Combinational  Total mW
==============================  ======  =====  ==========  =============  ========
Memory clock gates and buffers      40  0.438       0.000          0.000     0.438
Memory wrappers, other               8  0.000       0.000          0.000     0.000
Luma input                         782  0.000       0.528          0.000     0.528
Bucket reader                       84  0.000       0.055          0.000     0.055
Union-find unit                    448  0.000       0.286          0.000     0.286
Breadth-first walk                 215  0.000       0.140          0.000     0.140
Tree builder, other               1007  0.001       0.606          0.000     0.607
Cost input                         224  0.000       0.330          0.000     0.330
Upward pass                       5249  0.002       2.966          0.578     3.546
Downward pass                     8829  0.002       3.480          1.330     4.813
Winner select                      352  0.002       0.441          0.000     0.443
Disparity output                    71  0.000       0.022          0.000     0.023
Sequencer                           26  0.000       0.031          0.000     0.031
APB registers                      547  0.000       0.067          0.000     0.067
Table crossing                     263  0.000       0.283          0.000     0.283
Status crossing                     82  0.000       0.051          0.000     0.051
Saturation status                   13  0.000       0.005          0.000     0.005
Resets                              11  0.000       0.006          0.000     0.006
Clock tree                         395  4.056       0.000          0.000     4.056
Hold buffers                       719  0.000       0.000          0.157     0.157
Repair buffers                    3222  0.000       0.000          1.439     1.439
Port and chain end buffers         216  0.000       0.000          0.032     0.032
Spares                             692  0.000       0.040          0.000     0.040
Tap, end cap, fill              100209  0.000       0.000          0.000     0.000
Logic without a unit name        25564  0.000       0.000          2.098     2.098
All standard cells              149268  4.501       9.338          5.635    19.475
==============================  ======  =====  ==========  =============  ========

The clock tree is the largest single item, and the registers of the two passes come next. The 263 registers of the
table crossing take 0.283 mW and the 36 spare flops 0.040 mW, both on the ungated clock.

Macro access in the sustained workload
--------------------------------------

``make macro-duty`` ran the workload run of the bench on ECO C's copy (``build/eco/c/src``, release 1.3's RTL) and
on the gated copy (``build/eco/compact/src``, ECO C's copy with ``eco/compact_power.patch`` of md5 c4019328), with the
locked bench and memory models. The window is 29,006 ``clk`` cycles, from the first edge with ``rst_n`` high to the
end of the run. Sign-off's power also counts the 20 edges of the power-on reset before it, in which the gates are
held open. Both copies access each macro in the same number of cycles. On ECO C's copy every clock pin sees every
edge.

=================  ======  =======  =========  =========
Macro              Pin     Enabled  Enabled %  Gate open
                                                %, gated
=================  ======  =======  =========  =========
u_edge_list_0      ce_in      4159       14.3       29.3
u_edge_list_1      ce_in      4436       15.3       29.0
u_union_find       ren_in    12027       41.5       41.5
u_union_find       wen_in     6700       23.1       23.1
u_raw_cost_0       ce_in     12288       42.4       42.4
u_raw_cost_1       ce_in     12288       42.4       42.4
u_tree_order_0     ce_in     13570       46.8       46.8
u_tree_order_1     ce_in     13848       47.7       47.8
u_upward_accum     ce_in     15336       52.9       52.9
u_upward_result_0  ce_in     12288       42.4       42.4
u_upward_result_1  ce_in     12288       42.4       42.4
u_downward_cost    ce_in     15336       52.9       52.9
u_winner_0         ce_in     12288       42.4       42.4
u_winner_1         ce_in     12288       42.4       42.4
All 14 pins                 159140       39.2       41.2
=================  ======  =======  =========  =========

Most gates open in three cycles more than their accesses, the first three after ``rst_n`` rises, while the
synchronized reset still holds them open. The edge lists'
gates open for the whole of Kruskal's algorithm on their buffer, so they pass twice the edges that their accesses
need. If the macros' internal power follows the gate-open fraction, it falls from 33.7 to about 13.9 mW, some
19.8 mW less before the gates and their buffers are paid for. That is an estimate from the fake macros' Liberty,
which is a typical-corner model only. ``make gate-cover`` passed all twelve bench runs of the gated copy, with no
access in a cycle whose gate was closed.

The 2.1 mW of logic without a unit name is not split further, and nothing here was run on a gated layout.
