ECO B on ECO A's routed layout
==============================

We ran ECO B's layout script (``flow/eco_b.tcl`` of commit 8183dfe, RTL patch of 44aa91f) through the ECO stage on a
copy of ECO A's routed database, in a work folder of its own, and checked the result with parts of the sign-off
command under a configuration outside the repository that names the ECO B copy, its synthesis and this layout. The
script adds 85 cells and swaps 3 scan chain ends, 88 instances against the limit of 600, and the result is equal to
the synthesized patched RTL register by register. Timing is the same as ECO A's. Two earlier runs of the script
failed, one on equivalence and one on setup, and are described below.

Method
------

The stage is the ECO stage's make target with the work folder given on the command line, on two cores::

   make -f tools/flow.mk flow-eco FLOW_WORK=$PWD/build/eco_b_work/flow FLOW_VARIANT=eco_b ECO_FROM=eco_a \
       ECO_SCRIPT=flow/eco_b.tcl FLOW_CPUS=2-3 FLOW_CORES=2

``ECO_SYNTH_NETLIST`` keeps its default, the base's synthesized netlist, because the layout carries that netlist's
cell names. The whole stage, with the incremental and detailed route and the GDS, took about 32 s. The checks were
``signoff run`` with ``--only equiv``, ``rtl``, ``crossings,frozen,structure`` and ``slack,electrical,clocks``, the
scan shift simulation (``make scan-shift`` on the stage's netlist and chain record) and the clock slew script on
the stage's DEF.

Failed runs
-----------

The first run placed each four-input OR at the middle of its four clips and loaded the clip nets directly. The
downward lane 0 adder's clip then drove 12.1 fF, with a slew of 264 ps at SS, and its path to ``remainder_y[7]``
missed setup by 20.1 ps, where ECO A has +31.9 ps (the layout tool's own extraction, the flow's SDC). Each clip is
now taken by a buffer or an inverter at its driver, and the worst setup is back at +31.9 ps.

The second run failed the equivalence check on one register, ``u_saturation_status.upward_flag``. The script had
taken the clip nets by name, as the dry count did. A simulation of the routed netlist with the lanes' registers
forced showed that the nets named ``clip`` of the upward group adders of lanes 0 and 5 hold the complement of the
carry in every one of 2,000 random sums, while the other six are right. The flow had turned the inverter pair after
the adder around, and the name stayed on the wrong side (``_44717_`` now inverts ``_19496_``). The script now traces
each clip in the synthesized netlist back through buffers and inverters to the logic cell that makes it and takes
that cell's output in the layout, with the polarity counted on the way. Four clips are now taken as complements, and
the equivalence check passes. The dry count's statement that eighteen clips are in the layout under their own name
holds for the names but not for their polarity.

Count
-----

============================================  =========================================  =====
Item                                          Cells                                      Count
============================================  =========================================  =====
Clip taps at the lanes' drivers               BUFx2 (20), INVx1 (4)                      24
OR trees, stage windows, flags' next state    OR4x1, NAND2xp5, AND3x1, OA21x2, OA31x2,   18
                                              NOR2xp33
Flip-flops                                    SDFHx1                                     15
Synchronizer stage inverters, long-net        INVx1, INVx3                               8
drivers
STATUS decode, clear, request, sticky bit     NOR4xp75, AND4x1, AND5x1, NAND3xp33,       20
and read data                                 AO21x1, AND2x2, AND3x1, OR2x2, NAND2xp5,
                                              NOR2xp33, INVx1
Scan chain ends swapped (chains 3, 4, 7)      BUFx2 or INVx2 in place                    3
Added, resized and moved                                                                 88
============================================  =========================================  =====

No cell of the design moved. The new cells took the sites of 113 fill and decap cells, and the gaps were filled
again. The frozen check counted the same: 85 cells added, 3 resized, 0 moved and 0 removed, with 167 nets routed
again. No hold buffer or repeater was needed.

The new flops sit on six existing ungated leaves and in four chains, each right after the nearest register of its
clock, and each synchronizer's second stage right after its first.

======================================  ==========================  ===============================
Flops                                   Leaf                        Chain
======================================  ==========================  ===============================
``cost_clip_stage[0]``, upward flag     ``clknet_leaf_12_clk``      2, after ``stage_valid[5]``
``cost_clip_stage[1]``                  ``clknet_leaf_18_clk``      3, after ``stage_valid[7]``
downward flag                           ``clknet_leaf_43_clk``      4
clear request synchronizer              ``clknet_leaf_29_clk``      3
nine ``pclk`` flops                     ``clknet_leaf_1_pclk``      7, after ``apb_prdata[8]``
======================================  ==========================  ===============================

Results
-------

======================================================  ====================================================
Check                                                   Result
======================================================  ====================================================
equiv (layout against the patched synthesis)            PASS, 6 of 6, 43 s
rtl (layout against the patched RTL)                    PASS, 6 of 6, 115 s
crossings with the proposed ECO B entry                 PASS, 7 of 7
crossings without it                                    FAIL, the 4 new crossings unlisted
frozen (ports, pins, pin order, outline, clock tree)    PASS, with the 15 new flops as listed exceptions
structure                                               PASS, 7 of 7
slack, all modes and corners                            PASS, setup +41.0 ps (SS), hold +8.1 ps (FF)
electrical, clocks                                      PASS, clock skew 28.2 ps
scan shift, 8 chains                                    PASS, 9,264 flops
clock slew, 2 modes at SS, TT and FF                    PASS, worst 62.8 ps on ``clk`` and 29.0 ps on
                                                        ``pclk`` at SS (a new flop's clock pin)
======================================================  ====================================================

The worst setup and hold are those of the base's whole sign-off in the table of runs (+41.0 ps and +8.0 ps)
within 0.1 ps. On the new paths
the upward cost stages have the least setup slack, +51.5 ps and +82.6 ps, and every new endpoint keeps at least
+32 ps of hold, in the layout tool's timing of the flow's SDC at both corners.

Not checked
-----------

This was a copy of ECO A's database in a work folder, not the ECO stage's own run, so the sign-off of ECO B still
has to run on the stage's results. DRC, LVS, antennas, the power grid, IR drop, power, coverage, mutants and the
gate-level simulation were not run on it. The router reported no violations.
