First mutant runs
=================

The sign-off's mutant check passed its bars on the first run, with five survivors. We worked out for each one
whether it can change anything at the ports, added a check where it can, and ran the check again. Both runs used
``signoff run signoff/tree_aggregator.toml --only design,bench,mutants --out build/mut/so -j 6`` on six cores,
about four minutes each. The first ran on the RTL of commit bfb9a3c with the bench before our changes, the second
on the RTL of commit 83389cd with the bench and cases of commits 73cb27b and 664dfcc. The draw did not move
between them.

Results
-------

=====================================  ========================  ========================
Figure                                 Before                    After
=====================================  ========================  ========================
Mutants over all modules caught        27 of 30 (90%)            27 of 30 (90%)
Mutants in control logic caught        18 of 20 (90%)            19 of 20 (95%)
Survivors                              0, 19, 29, 94, 102        0, 19, 29, 94
Set aside by rule and redrawn          23                        23
Twelve bench runs in Verilator         6.4 s                     8.7 s
=====================================  ========================  ========================

The bars are 85% and 70%. Mutant 102 is now caught by the reset run::

    ERROR at 148479.161 ns, clk cycle 132334: tree 2 after a core reset shows in TREE_CYCLES, with the reset 1 cycles before its finish
    BENCH FAIL (1 errors)

Survivors
---------

**0**, ``rtl/winner_merge.sv:23``, bit 6 of the constant in ``low_best <= high_second`` inverted in the first lane
pair's merge of the winner selection. In a lane pair merge ``high_second`` is the constant 65,535, and the mutant
compares with 65,471 instead. The two give different results only for a lane cost of 65,472 or more, which no
tile can produce. The downward cost of a node is at most the sum over all pixels u of 255 (255/256)^d, with d the
tree distance, plus less than one for each level of the tree. The tree distance is at least the grid distance, so
for the centre pixel of a 16x16 tile the sum is at most 63,273, and with 255 levels at most 63,528. The saturation
case, with every cost and every similarity at 255, reaches 62,489. Only bits 11 to 15 of that constant can matter.
No test can catch this mutant. We still added the ``margins`` case to the degenerate run. It sets every raw margin
from 0 to 255 through each merge of the winner selection (within a lane pair, between the pairs of a half, between
halves, between the slices of a pair, between pairs), each with a close third cost where the merge must not take it
from, then filtered margins up to the saturated 511 and an exact tie between the halves of a slice.

**19**, ``rtl/table_crossing.sv:64``, ``!acknowledge`` stuck at 1, so the pending table reloads from the held
table in every cycle in which the synchronized request is high, not only in the first. This cannot be seen. The
held table changes only when a COMMIT write completes, which needs COMMIT_BUSY at 0 in the cycle before, so the
request has been low for at least one ``pclk`` period (about nine ``clk`` cycles) and the synchronized request has
fallen. While the synchronized request is high the held table is therefore the one that the first load copied,
and every further load writes the same value. A core reset clears the acknowledge, so both versions copy on the
first cycle after it. An APB reset drops the request for at least four ``pclk`` cycles. The argument holds for
commits back to back with a table write between them, for commits across either reset and for a power-on from any
state, and every bench run, which covers the first two, passes with the mutant.

**29**, ``rtl/sync_bit.sv:12``, the first stage of the tree flag's synchronizer inverted. The APB side captures
TREE_CYCLES when the synchronized flag differs from its value one ``pclk`` cycle earlier. Inverting the first stage
inverts every later stage from the third ``pclk`` edge on, and the comparison of two inverted values is the same.
Only the first three ``pclk`` edges after power-on differ, and the APB reset lasts at least four ``pclk`` cycles,
during which TREE_CYCLES is held at 0. This cannot be seen at the ports.

**94**, ``rtl/union_find_unit.sv:498``, ``mode != ModeIdle || small_pending`` inverted in the union-find unit's
busy, which is one term of the tree builder's clock gate enable. While a tile is held (from its last luma beat to
the end of its walk) the gate is open through the other terms, so Kruskal's algorithm and the walk run as before.
With the builder idle the mutant opens the gate. No register then changes in a way that is used later: the tile
cycle counters count on but are set by the next tile's last luma beat, and the bucket reader's held edge and link
direction are read only when their valid bits are set. After a core reset the mutant closes the gate during the
union-find memory's re-initialization, so the 64 initialization writes wait for the next tile's luma. The luma
input keeps the gate open for at least 256 cycles of a tile, four for each of its 64 beats, so the
re-initialization ends before the tile can start Kruskal's algorithm, and the tree and TREE_CYCLES come out the same.
The mutant changes only the builder's power, and no test can catch it. The sign-off's own proof was not decided in
its time limit, and our reasoning was not checked by a proof either.

**102**, ``rtl/status_crossing.sv:48``, ``!core_reset`` stuck at 1, so the held TREE_CYCLES word also loads when
a tree's done pulse meets the first cycle of a core reset. This is seen at the ports. When the tree count before
that tree is odd, the core's toggle flag is 1, the reset returns it to 0, and the APB side captures the held word,
which now holds the tree that the reset discarded. The reset run (``+test=resets +part=1``) now sweeps a core reset
across the finish of the first and of the second tree after a core reset, from two cycles before the finish to
twelve after, where the finish is the tree time after the last luma beat. A tree that has not finished when the
reset falls must never show in TREE_CYCLES, and the mutant shows the second tree with the reset one cycle before
its finish. The rerun of the mutant's command (``build/mut/so/mutants/runs/102.log.cmd``) fails as shown above.

Other changes and findings
--------------------------

The review case C1 needs one-cycle gaps in front of a pair's last cost beat in the backpressure run. The run had
them, 5 of its 30 pair ends, 3 of which met the phase that refuses the beat, but nothing checked that. The run now
counts them and fails when no such beat was refused. With the cost stream's gaps turned off in a scratch copy of
the bench the run fails::

    note at clk cycle 19845: 0 pair ends after a one-cycle gap, 0 of them refused for the phase
    ERROR at 22266.651 ns, clk cycle 19845: no pair's last beat came after a one-cycle gap in the phase that refuses it

The sweep for mutant 102 showed a weakness of the design. When the tree count before a tree is even, the tree's
finish toggles the flag to 1 and a core reset soon after returns it to 0. If both changes fall between two
``pclk`` edges, the APB side sees neither, and TREE_CYCLES keeps the old value although the tree had finished. The
specification states that TREE_CYCLES is updated within four ``pclk`` cycles after each tree finishes, and its
table of requests that meet a reset does not cover this case. On commit 83389cd the first tree after a core reset
was lost with the reset 0, 1 and 3 cycles after its finish and kept with 2 and 12, depending on the ``pclk`` phase.
The bench accepts either outcome for the first tree up to one ``pclk`` period and two cycles after the finish, and
requires the new value later. Either the specification should allow the loss or the crossing should count a
finished tree that the reset follows within a ``pclk`` period. The second tree after a reset, with the flag going
from 1 to 0 only once, is always kept.

A second draw (``--seed 2``, only the mutant check, same RTL and bench) caught 27 of 30 over all modules and 17 of
20 in control logic, and left six survivors that we have not yet analysed: 1, bit 4 of the constant 0 for a
missing upper edge in the luma input's edge list word; 9, the downward pass's tile buffer inverted; 30, the union-find
memory's write clock taken from the output's clock gate; 90, the downward pass's valid pipeline without its reset;
104, bit 4 of the next tree count stuck at 0, which shows only after 16 trees since a core reset, more than any run
now builds without a reset; and 110, the upward pass's root entry register loading in every cycle.

The bench runs pass (``signoff run signoff/tree_aggregator.toml --only design,bench --out build/mut/so_bench``),
and the cases regenerate unchanged apart from the new one (``python3 model/make_cases.py --check``,
``python3 model/test_model.py``).
