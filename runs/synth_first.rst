First synthesis
===============

The first synthesis of the complete RTL ran on commit 9033897, whose RTL is that of 68690a5, with
``make synth``. It maps to the slow corner (SS, 0.63 V, 100 C) of the ASAP7 cells in LVT, RVT and SLVT,
with the macros' typical views, under the functional constraints. The same netlist was then timed with
OpenSTA at SS, with ideal clocks and no wire load, in both modes, and proved equal to the RTL with
``make equivalence``.

Cells and area
--------------

=============================  ==========  ===========
Figure                         Count       Area (um2)
=============================  ==========  ===========
All instances                  42,377      22,818.6
Macros                         13          16,740.6
Standard cells                 42,364      6,077.9
Flip-flops and clock gates     9,233       2,692.7
SLVT cells                     2,398       5.66% of cells
LVT / RVT cells                6,556 / 33,410
=============================  ==========  ===========

The sequential cells are 9,224 DFFHQNx1 to x3, the four DFFASRHQNx1 of the two reset synchronizers and the
five ICGx1 of the clock gate wrapper. No DFFHQx4 is used. The commonest logic cells are inverters (9,813),
AO32 (4,485), full adders (2,459), AND2 (2,189) and NAND2 (1,542). The SLVT share comes from
``tclsh scripts/slvt_share.tcl build/syn/tree_aggregator.v``.

Flip-flops by unit:

=======================================  ===========
Unit                                     Flip-flops
=======================================  ===========
``u_aggregation_core.u_downward_pass``   2,710
``u_aggregation_core.u_upward_pass``     2,439
``u_tree_builder`` (all)                 2,509
``u_apb_registers``                      546
``u_aggregation_core.u_winner_select``   353
``u_table_crossing``                     262
``u_aggregation_core.u_cost_input``      224
other                                    190
=======================================  ===========

In the tree builder, the two copies of the tree edge flags (``up_flags`` and ``left_flags``) take 960
flip-flops. Every register of the RTL is kept, so two constant ones stay as well:
``u_aggregation_core.u_winner_select.half_disparity_held[2]`` loads 0 and ``half_disparity_held[5]``
loads 1.

The 24 weighted products (eight ``u_product`` in the upward lanes, eight ``u_share`` and eight
``u_product`` in the downward lanes) are kept as modules with the ports of the RTL. Each ``round`` input
is a port of its module, tied low by one tie cell that the 24 pins share with the scan output buffers and
one constant register. The rounding change therefore only needs those 24 pins on a high tie.

Timing at SS
------------

The synthesis estimate, with wires, a clock tree and port buffers, meets the core clock. Its closest
core paths are ``luma_ready`` (27 ps), the upward lane loop from ``loop_similarity`` to ``product_y``
(47 ps) and the downward ``operand_slice`` to ``share_x`` (51 ps). It reports the APB clock 117 ps short
on paths from ``presetn``, which it times against a bound that OpenSTA does not apply: OpenSTA gives the
same paths 382 ps of slack under the reset bound, and the path from ``presetn`` to ``apb_pready`` is cut.

OpenSTA, ideal clocks, no wire load:

=====================  ===========  ===========  ============
Mode                   Setup WNS    Setup TNS    Hold WNS
=====================  ===========  ===========  ============
func                   -93.7 ps     -2,999 ps    -20.3 ps
shift                  789.9 ps     0            -32.8 ps
=====================  ===========  ===========  ============

All 32 setup misses in functional mode are the write mask of the union-find register file. One flip-flop
of the union-find unit's state feeds a decode with fan-outs of 36, 28 and 21, and two gates each drive
eight mask pins::

     11    5.9   99.6  115.0  115.0 ^ u_tree_builder.u_union_find_unit.read_kind[2]$_SDFFE_PP0P_/QN (DFFHQNx1_ASAP7_75t_R)
     36   19.1  100.9   96.3  249.7 v _36817_/Y (AND2x2_ASAP7_75t_R)
     28   13.6   62.7   75.6  325.3 v _39266_/Y (AND2x2_ASAP7_75t_L)
     21   11.6  141.7   85.6  410.9 ^ _39308_/Y (INVx1_ASAP7_75t_L)
      9   40.5  578.4  359.7  770.6 ^ _39456_/Y (AO332x1_ASAP7_75t_R)
      8   40.0  569.5  360.1 1130.7 ^ _39457_/Y (AO21x1_ASAP7_75t_R)
                            1130.7 ^ u_union_find.u_macro/wmask_in[0] (fakeregfile_64x64)
                            1037.0   data required time
                             -93.7   slack (VIOLATED)

Every other core path has more than 100 ps of slack in this timing. Layout buffering will shorten the
two 360 ps stages, but the mask would be safer decoded one cycle earlier into a register.

The hold misses are the 64 ``cost_data`` bits that go straight into ``u_cost_input.beat_data`` with a
minimum input delay of 0; they are left to hold repair after the clock tree. In shift mode OpenSTA leaves
5,397 endpoints behind the clock gates untimed, since the gates' test enable is held at 1; the sign-off
times them, and the flow's own reports do not.

Synthesis margin
----------------

Synthesis gives up every picosecond that the constraints leave, so the netlist reaches layout with no room
for wires and the clock tree. After this run the synthesis script times cells with a late derate of 10%,
5% over the constraints' own, which the sign-off never sees. On the same RTL:

=========================  ==========  ===========  ======  ===================================
Synthesis                  Cells       Area (um2)   SLVT    Closest core paths (estimate)
=========================  ==========  ===========  ======  ===================================
medium effort, 5% derate   42,377      22,818.6     5.66%   27, 47, 51 ps
medium effort, 10% derate  43,180      22,828.0     6.82%   24, 35, 40 ps, against the 10% bound
high effort, 10% derate    41,876      22,749.2     7.14%   42 ps short (``luma_valid`` input)
=========================  ==========  ===========  ======  ===================================

The derate costs 803 cells but under 10 um2, and medium effort stays the default. High effort saves area
by spending the slack, and misses the tighter bound on the path from ``luma_valid`` into the luma input's
ready register.

Equivalence and checks
----------------------

``make equivalence`` proved the netlist equal to the RTL in 10 s, with the 13 macros compared at their pins,
the scan outputs removed and ``scan_en`` held low. A copy of an earlier trial netlist with one AND2 turned into
an OR2 ended without a proof after 13.5 minutes (no answer, not a pass), so the target failed, as it must. The SLVT script
passed at 5.66% and failed on a copy with every RVT cell renamed to SLVT (77.63%), and on a file without
ASAP7 cells.

Not checked here: wires, the clock tree and hold, which only a placement shows; timing of the fast corner.
Synthesis also warns that a read of ``beat_data`` in ``luma_input`` can pass the end of the vector, and
that functions in ``union_find_unit`` read ``last_valid``, ``last_small`` and ``last_large`` from the module
rather than through arguments, where simulation and the netlist can part.
