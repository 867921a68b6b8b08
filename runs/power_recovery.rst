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

The 2.1 mW of logic without a unit name is not split further.

Macro clock gates
-----------------

``eco/compact_power.patch`` puts a clock gate in every memory wrapper of the compact derivative's copy, two in the
union-find file's, and opens each on its macro's registered chip enable or in reset. The edge lists' gates open on the
luma write, the walk's read and the reader's ownership of the buffer during Kruskal's algorithm, because the reader's
read enable comes late from the union-find's decision. The copy's bench passed all sixteen items with 12 cycles a
pixel and a latency of 1,047 cycles, as before (``build/signoff/compact-function``).

The layout stages had to carry each gate. The first layout kept the gates on taps near their macros, as the ungated
buffers had been, and every macro pin came 11 to 127 ps later than the 75 ps lead asks, since gate and buffer add about
80 ps at SS. The stage then gained a macro clock root beside the tree's root buffer and delay buffers in front of the
register tree, added until every lead was met. We judged each layout with sign-off's power, slack, electrical and clock
checks, and with the hold buffer count by class (``make -f scripts/hold.mk hold-buffers``):

===  ==============================================  =====  ========  =======  =====  ===========================
Run  Layout stage                                    Delay  Power mW  Setup    Hold   Hold buffers
                                                     bufs.            SS ps    FF ps
===  ==============================================  =====  ========  =======  =====  ===========================
g1   macro root, feeders every 40 um, RVT gates      4      65.334    +45.4    +8.9   2,107 (1,073 out of macro)
g2   feeders every 80 um, LVT gates                  1      65.086    +38.4    +7.4   1,222
g3   10 ps margin on the lead, root net not tapped   2      65.121    +62.4    +9.7   1,333
g4   g3 with the input port buffers on their pins    2      64.745    +49.7    +8.5   1,101
===  ==============================================  =====  ========  =======  =====  ===========================

Release 1.3's compact layout had 1,041 hold buffers (719 named as such and 322 delay cells) by the same count. On g1 the
layout's hold repair spent 1,454 buffers at global route, most of them on paths that the final extraction meets
without them (1,073 out of the accumulator and raw cost macros). We read that as the cost of the four delay buffers,
which the repair, with both corners in one session, sees differently from sign-off's one corner at a time; it was not
proven. Fewer feeders and faster gates left one delay buffer on g2, and the count fell to 1,222. Its whole sign-off passed all but the record
(29 checks, ``build/signoff/tree_aggregator_compact``, which compared the old figures), but the own checks then failed it
twice. The lead at ``u_upward_result_1`` was 63.2 ps after routing against 75.6 ps at the stage's estimate, and four
feeders on the tree's root net had 74.5 ps of slew at SS. g3 aims 10 ps earlier and never taps the root net.

g3 passed every sign-off check and own check in the first release run of release 1.4, but its hand-off views did not:
the layout tool's SS timing model missed the flat timing of ``cost_data[35]`` and ``cost_data[36]`` by up to 3.96 ps,
beyond the views' 3 ps bound for a model's correction (``runs/signoff_final.rst``, section Release 1.4). The first cells
of those inputs stood 83 and 95 um from their pins, because global placement had drawn the cost stream's capture
registers and their port buffers 65 um into the core; the model lumps that wire at the pin. g4 is g3's flow with one
more stage, ``flow/port_buffers.tcl`` before resizing, which moves each input port's buffer onto its pin (the compact
derivative only, so the base's and the ECOs' layouts do not change). On g4 every input's first cell lies within 36 um of
its pin (``cost_valid`` 35.8 um; the clock ports' root buffers excepted), and the largest correction of a model at a
port is 1.29 ps at SS (``disp_data[12]``), 1.24 ps at TT and 1.00 ps at FF; at the cost inputs it is 0.64 ps. The units
kept their regions (``make picture-compare``). Setup fell from +62.4 to +49.7 ps at SS; the worst path is now an
upward pass product (``loop_similarity[13]`` to ``g_lane[1].u_lane.product_y[11]``), which the moved buffers do not
touch, so we read it as the later stages' repair taking another course; that was not traced.

On g3 the own checks read (``make macro-gates clock-slew CLOCK_VARIANT=compact``):

* gate slew: worst 40.2 ps at SS (``u_winner_0``'s gate input), every gate, buffer, feeder and macro pin in both
  modes at SS, TT and FF within 70 ps; the clock slew of the whole tree worst 55.9 ps at SS;
* macro lead: smallest 71.0 ps at SS (``u_winner_0``) against 75 ps less the check's 10 ps, 41.3 ps at FF
  (``u_union_find`` read clock); hold at the macro inputs +103.9 ps at SS and +23.7 ps at FF;
* gate enable: worst +160.6 ps at SS in ``func``, at ``u_tree_order_0``'s gate from the walk's queue, +181.3 ps at
  the edge lists' gates; in ``shift`` the test enable holds every gate open and the worst enable reads +9,272 ps.

The same lead check fails release 1.3's compact layout, whose union-find clock pins lead their drivers by 51.3 and
55.5 ps after routing, and the first layout of the gates (51.2 ps). Against the stage's estimates, routing moved the
leads by -27.5 to -5.5 ps on g1 and by -12.4 to +1.1 ps on g2. The check's 10 ps tolerance is a judgement, not
derived. Each check failed on a bad input: a final DEF without one macro buffer, a gate wired straight to its pin, a
gate with its clock pin open, a tighter slew limit of 40 ps, release 1.3's netlist without gates, and 400 ps more
setup uncertainty for the enables (-223.1 ps). Two of these ran on placement's wire estimates, and the enable failure
comes from a changed SDC, not from a layout. Hold at the macro inputs is checked in ``func`` only.

On g4 the same checks read (``make clock-slew clock-skew rounding-paths macro-gates CLOCK_VARIANT=compact``, all
passed):

* gate slew: worst 55.6 ps at SS (``u_edge_list_1``'s gate input), every gate, buffer, feeder and macro pin in both
  modes at SS, TT and FF within 70 ps; the whole tree's worst is the same pin;
* macro lead: smallest 88.9 ps at SS (``u_winner_0``), 51.5 ps at FF (``u_upward_result_1``); hold at the macro
  inputs +107.2 ps at SS and +36.6 ps at FF;
* gate enable: worst +141.0 ps at SS in ``func``, at ``u_tree_order_1``'s gate from the walk's fetch position;
* register skew 22.7, 24.8 and 27.3 ps at SS, TT and FF, the macro pins 85.9 to 148.6 ps ahead of the register
  mean at SS; the rounding clone paths' worst hold +13.7 ps at FF.

Of g3's 1,333 hold buffers, 429 are at input ports, 385 out of the accumulator macro into the upward pass, 334 between
registers, 140 on scan links and 25 into macros (98 in release 1.3). The 385 out of the accumulator and 332 of those
between registers are met without them at the final extraction. The accumulator's gate hangs on the macro clock root
with one feeder and leads its drivers by about 155 ps at SS, far more than it needs, which makes its read paths look
tight to the layout's repair. A tap choice that also bounds the lead from above was not tried.

g4 has 1,101 hold buffers by the same count (``make -f scripts/hold.mk hold-buffers HOLD_VARIANT=compact``): 421 at
input ports (408 needed), 306 out of the accumulator macro, 199 on scan links, 110 between registers, 42 into macros,
15 on resets and 8 on test controls. The 306 out of the accumulator, all 42 into macros and 108 of those between
registers are met without them at the final extraction, so the accumulator's lead still costs about 300 buffers.

The routed layout of g4 at the base's scale (``make picture-compare``) puts every unit in the region that it held in
release 1.3's layout, and its clock tree has 297 cells against 435:

.. image:: layout_compact_gated_routed.png

After
-----

Sign-off's checks with ``--record`` ran on g3 (commit 3641528, final DEF md5 5c3b14f0) and on g4 (commit 2344c09,
final DEF md5 8c7465c1), each into ``build/signoff/compact-record``: bench, size, placement, routing, power, slack,
constrained, exceptions, electrical and clocks all passed on both. ``scripts/power_breakdown.py
build/signoff/compact-power-r13 build/signoff/compact-record`` gives (the g3 column from its run, the difference
g4 against release 1.3):

===========================  =========  =========  =========  =========
Figure                       Before mW      g3 mW      g4 mW   g4 diff.
===========================  =========  =========  =========  =========
Total (power_mw)                85.075     65.121     64.745    -20.330
Internal                        45.822     25.746     25.635    -20.187
Switching                        7.551      7.675      7.410     -0.141
Leakage                          1.702      1.700      1.699     -0.003
Clock                            4.501      3.900      3.934     -0.567
Sequential                       9.338      9.352      9.348     +0.010
Combinational                    5.635      6.060      5.653     +0.018
Macro                           65.600     45.808     45.810    -19.790
Macro, Liberty                  35.600     15.808     15.810    -19.790
Macro, power.macro_mw adder     30.000     30.000     30.000     +0.000
Standard cells                  19.475     19.312     18.935     -0.540
===========================  =========  =========  =========  =========

=========================  =========  =========  =========  =========
Macro, Liberty             Before mW      g3 mW      g4 mW   g4 diff.
=========================  =========  =========  =========  =========
u_downward_cost.u_macro        2.616      1.450      1.449     -1.167
u_edge_list_0.u_macro          2.530      0.836      0.836     -1.694
u_edge_list_1.u_macro          2.529      0.828      0.829     -1.700
u_raw_cost_0.u_macro           2.551      1.164      1.164     -1.387
u_raw_cost_1.u_macro           2.549      1.163      1.163     -1.386
u_tree_order_0.u_macro         2.549      1.269      1.269     -1.280
u_tree_order_1.u_macro         2.540      1.288      1.287     -1.253
u_union_find.u_macro           4.937      1.693      1.693     -3.244
u_upward_accum.u_macro         2.566      1.456      1.456     -1.110
u_upward_result_0.u_macro      2.579      1.173      1.173     -1.406
u_upward_result_1.u_macro      2.572      1.170      1.171     -1.401
u_winner_0.u_macro             2.545      1.162      1.163     -1.382
u_winner_1.u_macro             2.537      1.156      1.156     -1.381
=========================  =========  =========  =========  =========

==============================  =========  =========  =========  =========
Standard cells by unit          Before mW      g3 mW      g4 mW   g4 diff.
==============================  =========  =========  =========  =========
Clock tree                          4.056      3.507      3.601     -0.455
Memory clock gates and buffers      0.438      0.386      0.326     -0.112
Downward pass                       4.813      4.882      4.818     +0.005
Upward pass                         3.546      3.548      3.508     -0.038
Logic without a unit name           2.098      2.212      2.048     -0.050
Repair buffers                      1.439      1.656      1.512     +0.073
Tree builder, all parts             1.616      1.614      1.613     -0.003
Hold buffers                        0.157      0.185      0.160     +0.003
Other units                         1.311      1.323      1.349     +0.038
All standard cells                 19.475     19.312     18.935     -0.540
==============================  =========  =========  =========  =========

The macros' Liberty power fell by 19.8 mW, as the gate-open fractions predicted. The standard cells stayed within
0.6 mW: on g4 the clock tree lost 0.46 mW with the macros' old buffers, and repair buffers gained 0.07 mW.

Address and write data
----------------------

The report books a net's switching power on its driver. Summed over the drivers of every macro input net of g3 (from
its final DEF and the ``power/instances.tsv`` of its record run), the addresses take 0.052 mW in all, the chip
and write enables 0.015 mW, and the write data 0.895 mW, of which 0.742 mW are the four 256-bit result memories'
buses. A driver's figure also holds its other loads, so these are upper bounds. Holding the addresses is not worth a
register. Holding the write data in cycles without a write could save part of the 0.9 mW, but the buses come from
pipeline registers that load every cycle, and 1,024 more enables on them cost power of their own, so we left them.

The standard cells
------------------

On g3 the registers take 9.35 mW of the standard cells' 19.3 mW (9.35 of 18.9 on g4). Summed by register
name, the largest items that load rarely but see every edge of their domain are the table crossing's pending table (256 registers, 0.276 mW, on the
ungated clock, loaded only by a commit), the two passes' copies of the table (256 each, 0.234 mW each, loaded once a
tile), the luma input's bucket heads (576, 0.356 mW) and the tree builder's edge flags (480 each, 0.29 mW each). A
gate on each group could take back about 1 to 1.5 mW. We left them, since 65.1 mW met the goal with 9.9 mW to spare
and each gate would need its own enable proof and a new layout. The pass pipelines, which load every cycle with new
data, hold the rest.

One trial measured what gating the registers' enables would take back. In a clone of 2344c09, the synthesis script
alone was given ``set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16``, which put 230 gates on 3,517 register bits
(enables shared by 16 bits or more; 2,139 bits in smaller sets kept their multiplexers; each gate's test enable on
``scan_mode``), and the compact flow laid it out with four layout threads instead of eight. Sign-off's power and slack
checks (``signoff run --only power,slack``) passed on it at 62.344 mW, setup +53.2 ps at SS and hold +8.7 ps at FF.
Against g4, summed by cell kind from the two runs' ``power/instances.tsv``:

=============================  ========  ===========  ==========
Cells                          g4 mW     Trial mW     Difference
=============================  ========  ===========  ==========
Registers                        9.348       7.523      -1.825
Other logic and buffers          5.799       4.960      -0.839
Clock tree buffers (300, 514)    3.601       3.495      -0.106
Clock gates (19, 249)            0.027       0.205      +0.178
Hold buffers (938, 3,021)        0.160       0.335      +0.175
Macros, Liberty                 15.810      15.825      +0.015
All, with the 30 mW adder       64.745      62.344      -2.401
=============================  ========  ===========  ==========

The gates take back 2.4 mW, but the layout's hold repair put in three times as many buffers, which we read as skew
between the gated and the ungated branches of the tree (not traced), and nothing else was run on the trial: no bench, no
equivalence proof of the gated netlist, no scan, gate enable, clock slew or skew check and no views. It is therefore
not in release 1.4; a stepping that wants the 2.4 mW would start from it with a bound on the gated branches' skew.

Function
--------

On the gated copy and layout:

* the bench's twelve runs on the RTL and both netlists, coverage and mutants in the whole sign-off of g2 and again in
  release 1.4's run on g4 (coverage 99.9%
  and 99.4%, mutants 28 of 30 and 19 of 20, the survivors of release 1.3; two mutants set aside by rule, each changing
  only a RAM's idle pins, unused reads or scan mode);
* ``make gate-cover``: all twelve runs, with every macro access inside an open gate;
* ``make compact-equivalence``: the compact netlist against ECO C's RTL with its 14 macro clock pins moved ahead of
  their gates (every output, register and other macro pin equal), and against ECO C's RTL with a gate at each macro
  clock that is open in every access and free otherwise; ``make compact-netlist-equivalence``: the netlist against the
  compact RTL. The tools notes list what these leave out: the edge lists' reads (covered by the gate cover), the
  macros' own behaviour on an edge without access, glitches and gate timing, shift mode, and the netlist after layout.

Sign-off's draw held two mutants of the gates. Mutant 23, the tree order gate's enable stuck at 0, was caught by
builder_worst. Mutant 16, the same gate's reset term inverted, holds the gate open outside reset and would be seen
only in power; sign-off set it aside by its rule, as a change of a RAM's idle pins. No mutant of a gate survived.

The released levels
-------------------

After the change the base's, ECO A's, ECO B's and ECO C's final DEFs were rebuilt from a fresh floorplan with the new
clock tree stages, and equal release 1.2's and 1.3's byte for byte (SHA-256):

=======  ================================================================
Level    SHA-256 of 6_final.def
=======  ================================================================
base     b812c203c366532192a2c43e58ae546a0c793e192f97872eb6470353288c0bf0
ECO A    ff33db489b72773b4b71e825226420eee56137aaaf4d429c3346c65b73cc7660
ECO B    e9ac33c5ec02c8488e1d50c3b4378d17c3a9a385ba02717de4530e234fab66bc
ECO C    527743c936662c6208db9cac6a4a579a1198471a74fc767b797f8e0b26ae0be7
=======  ================================================================

That rebuild ran on the stages of b03bcde. The later change of 3641528 touches only the gated part of the stage, and
the port buffer stage of 0602c93 runs in the compact derivative's flow only; the release runs compare the MD5 sums of
all four again (``runs/signoff_final.rst``, section Release 1.4).

What was not done
-----------------

* No standard-cell gate was added, and no address or write data is held (above); one trial of inferred register
  gates measured 2.4 mW less with three times the hold buffers, and was not taken further.
* No tap choice that bounds a macro's lead from above; the accumulator's read paths carry 306 hold buffers on g4
  (385 on g3) that the final extraction does not need.
* The gated copy's monitors run in the simulator of the unit benches, not in sign-off's Verilator.
* The union-find file's and edge lists' gates were not tried on the reader's own read enable, which is too late.
