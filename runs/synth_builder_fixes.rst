Synthesis after the builder timing fixes
========================================

The first synthesis left 32 setup misses at SS, all on the write mask of the union-find register file, and two
warnings about the tree builder's RTL. We changed the builder and the winner selection as described below and
synthesized the RTL of commit 90ebfb1 with ``make synth`` (medium effort, the script's 10% late derate). For the
figures before, the RTL of commit a06350e was synthesized the same way. Both netlists were timed with OpenSTA at
SS, with ideal clocks and no wire load, in both modes, as in the first synthesis record. The unit testbenches of the
builder and the aggregation core and the top-level testbench passed after every change, with 2,558 cycles for the
builder's worst-case tile and a tile latency of 1,047 cycles.

Causes and fixes
----------------

The write port of the union-find unit was decoded from its state in the same cycle. One state bit fanned out to
the decode, and two gates each drove eight mask pins of 5 fF with about 360 ps each::

     35   29.8  145.3  143.0  143.0 v u_tree_builder.u_union_find_unit.mode[0]$_SDFFE_PP1P_/QN (DFFHQNx2_ASAP7_75t_L)
    273  121.7  180.7  146.7  289.7 v _36399_/Y (OR2x6_ASAP7_75t_L)
      9   40.5  578.6  312.1  710.5 ^ _39491_/Y (AO332x1_ASAP7_75t_R)
      8   40.0  569.5  360.1 1070.7 ^ _39492_/Y (AO21x1_ASAP7_75t_R)
                             -33.7   slack (VIOLATED)

Registering the port as it stood would move every write one cycle later, and the next union would then read a
root entry before its write. The port registers are therefore loaded with the write of the next cycle, decided from
the state and the read data of the current one. The port is now driven by 32 flip-flops, and each mask flip-flop
drives its eight pins through one inverter. The builder's unit testbench, run with the previous unit beside the new
one, found the same writes in every cycle after reset on all four seeds.

The luma input's left neighbour was read from the beat register at ``beat_step - 1``, an index that goes past
the register when the step is 0. In every step the previous pixel register already holds that pixel, so the
weight now takes it from there. The find function of the union-find unit read the forwarding registers directly
and now takes them as arguments. Both warnings are gone.

The winner selection held bit 2 of each half's disparity, which is the half's own index. Only bits 1:0 are held
now, and the index enters the next merge as a constant.

The near-critical paths got cheap changes. ``luma_ready``'s register takes its next value without the beat and is
cleared by a taken beat, so ``luma_valid`` reaches it through one gate. The union-find accept decision compares
the roots as read beside the stale-root checks instead of behind them, which a bounded proof over all states showed
equal to the old decision. The bucket reader forms its queue with and without the late pop and lets the pop select
last, proved equal by induction, and the edge list address selects the reader for the whole of Kruskal's algorithm
instead of by its read enable.

Results
-------

=======================================================  ============  ==========
Path group (worst endpoint), OpenSTA at SS               Before        After
=======================================================  ============  ==========
Setup WNS, functional mode                               -33.7 ps      +101.0 ps
Setup TNS in ps, functional mode (violating endpoints)   -1,077 (32)   0 (0)
Union-find write mask                                    -33.7 ps      +685.3 ps
Union-find read data to its next read address            +129.3 ps     +203.2 ps
Edge list address (worst of both buffers)                +140.7 ps     +195.0 ps
Union-find read data to the bucket reader                +135.7 ps     +139.8 ps
``luma_valid`` to the luma input's ready register        +140.6 ps     +449.7 ps
Walk's buffer select into the walk                       +316.0 ps     +216.1 ps
Setup WNS, shift mode                                    +784.3 ps     +777.6 ps
Hold WNS, functional mode                                -20.3 ps      -20.3 ps
Hold WNS, shift mode                                     -34.8 ps      -34.8 ps
=======================================================  ============  ==========

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
All instances                  42,404      42,784
Area (um2)                     22,736.7    22,768.8
Registers                      9,228       9,252
Registers of the tree builder  2,509       2,535
=============================  ==========  ==========

The register count grows by the 32 port registers, less six unused bits of the member register and the two constant
disparity bits. Between the steps of this work the cell count moved by up to 650 on nearly the same RTL, because
synthesis spends the slack that it is given. The ideal-clock slack of paths with more than about 100 ps moves the same
way, which is why the walk's select and the bucket reader show little gain or a loss. The synthesis estimate met the
clock with 1 ps to spare, with the latest path in the upward lanes. At high effort the estimate met it with 3 ps to
spare, and its latest path moved from the union-find read data into the edge list address to the upward lanes.
``make equivalence`` proved the new netlist equal to the RTL.

Open points
-----------

The inverters in front of the write mask still drive 40 fF with a slew of 568 ps, over the 320 ps limit, and the APB
table write enable reaches 336 ps at 260 pins in this run. Synthesis does not repair slew, so both are left to the
layout's electrical repair. The hold misses on ``cost_data`` are unchanged and left to hold repair. Repeating the
walk's buffer register for every two rows of flags, to shorten its 480-load select, was tried and gave no gain before
layout, so it was not kept. In the synthesis estimate the builder's closest paths now end at the bucket reader's
queue, from the union-find read data, and at high effort at the root flag register of node a, from the queue through
its root flag lookup. The four-state reset check (``make xcheck``) fails on ``cost_ready`` and ``apb_pready`` in the
same way before and after these changes, and nothing here touches those outputs. Wires, the clock tree and the fast
corner were not checked.
