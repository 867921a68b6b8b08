ECO C tests
===========

ECO C makes the rounding of the weighted products a setting of software, CONTROL bit 1 (ROUNDING), which a commit
takes with the similarity table. The design's own testbench checks it at the ports against the reference model,
whose cases give every tile's words rounded (``disp.hex``, ``disp_alt.hex``) and truncated (``disp_truncated.hex``,
``disp_alt_truncated.hex``). The bench's changes are in ``eco/eco_c_tests.patch``, applied after
``eco_c_rtl.patch``. They were written from the interface, sections Rounding and Saturation status, and the
specification, section ECO C, without the RTL change. The runs below used the patch of commit 209c805 on the RTL
of commit 4923fa9.

What the bench checks
---------------------

Every commit now writes a chosen ROUNDING in bit 1, with random data in bits 31:2, and every read of CONTROL
expects ROUNDING in bit 1 and 0 elsewhere (0x2 after an APB reset). Each table event carries its rounding, so
the window rule of "Which tile uses a table" picks among four results for each tile: two tables, each rounded or
truncated. A tile that mixes two settings matches none of them. No new run was added, because the design check
takes at most 12 bench runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Steps added for ECO C
   * - ``table_switch``
     - After the table commits, one tile under each of the four settings. A CONTROL write with COMMIT at 0 keeps
       ROUNDING whatever bit 1 holds, and a COMMIT write that waits for COMMIT_BUSY takes bit 1 of its own data
       (both orders). Then seven tiles back to back with six commits that flip the rounding, two of them with the
       table too, at -195, 41, 409, 564, 1801 and 6 cycles from a tile's pair-0 end: before the upward copy, just
       after it, between the passes' copies, just after the downward copy, deep in the tile and inside the
       20-cycle window. Each commit's place is checked, and 5 of the 6 full-rate tile boundaries change rounding.
   * - ``resets`` part 1
     - With ROUNDING at 0: an APB reset in traffic (CONTROL reads 0x2 in the first access after it, a write with
       COMMIT at 0 leaves it, and the tile in flight and the next one still truncate), a truncating commit as the
       first access after an APB reset, a core reset alone (CONTROL still reads 0 in the first pclk cycle after
       it, the next tile rounds on the reset table, and a commit applies truncation again), a truncating commit as
       the first access after a core reset, and both resets in traffic (0x2, reset table, rounded).
   * - ``resets`` part 2
     - The 111 core resets across a commit now commit the second table with truncation, so each tile after them
       shows the second table truncated or the reset table rounded, never the table of one with the rounding of
       the other.
   * - ``resets`` part 3
     - Each APB reset across a commit commits a random rounding, and CONTROL is read after it. A commit caught by
       the reset completes with the reset table and its own rounding. The ten pairs of resets across a commit now
       commit truncation: 2 commits caught by the APB reset gave the reset table truncated, 8 the reset table
       rounded.
   * - ``apb``
     - Random commits with a random bit 1, random CONTROL writes with COMMIT at 0, and two more fault windows (72
       to 73 and 88 to 89 us) for the clear below. The run simulates 124 us instead of 94 us.
   * - aggregation unit bench
     - The core's new ``pending_rounding`` input is driven from ``+rounding`` (1 unless given), and three new runs
       use 0: random tables, and case table_switch against its truncated words under both tables.

A SATURATION clear cut short by an APB reset in the cycle of its write
------------------------------------------------------------------------

ECO B's bench cut a clear short with presetn falling in the pclk cycle after the write. The new step completes the
clear's write at pclk edge W and lets presetn fall 0.1 and 0.9 of a period after W, so the write completes in the
cycle in which presetn is asserted, and holds it for the minimum of 4 edges. The interface, section Saturation
status, Resets, says for ``presetn`` alone that SATURATION and the clear request return to 0, that the core keeps
its flags, and that a handshake cut short by the reset has reached the core. So the flags must be clear, the read
in the first pclk cycle after the reset must return 0, and no flag may set the bit again. The bench checks exactly
that, with the read and then a read every 20 pclk cycles for 2,000 clk cycles, and both placements pass. The
section's reason, that the request stays up for at least two pclk cycles, cannot be seen at the ports.

A tile's last pair and the next tile's rounding
-----------------------------------------------

On the RTL of commit 9897f24 the bench failed in two runs. A tile followed at full rate by one with the other
rounding ended its last pair with the next tile's rounding::

    ERROR at 121463.793 ns, clk cycle 108256: tile 3 of case table_switch (serial 23) pixel 112 at cycle 108113: expected 0659 (disp_alt_truncated.hex) got 05d9

That is the table switch run's tile before the commit at 564 cycles, and the resets part 3 run failed on 17 tiles
(48 errors). Every failing burst equals the model's words for the tile's own setting with the last products of
pair 5 (disparities 80 to 95) taken with the other rounding, at breadth-first positions 253 to 255. The
passes' rounding copies change when the next tile's first node is in stage 1, while the last nodes of the tile
before are still in the lanes. Commit 4923fa9 delays each copy to the stage where its products read it, and the
interface states again that every product of a tile uses its rounding. With that RTL every run passes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Run
     - Result
   * - ``signoff run signoff/tree_aggregator.toml -D variant=eco_c --only lock,design,bench,coverage,mutants``
       (``build/eco_c_tests/signoff-function``, CPUs 10 to 13, ``-j 4``)
     - lock 2 of 2, design 14 of 14, bench 16 of 16 (353 s), coverage 99.9% of lines and 99.4% of branches
       (357 s), mutants 28 of 30 (93.3%) and 19 of 20 in control logic (95%) in 674 s; 12 cycles a pixel,
       latency 1,047, spread 0, tree time 2,558
   * - the twelve runs in the simulator of the team
     - all pass, with the same tiles and clk cycles as in Verilator
   * - aggregation unit bench, 29 runs from an unknown and a random start
     - all pass (23 s)
   * - saturation status unit bench, 9 runs
     - all pass (7 s)

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 14 20

   * - Run (Verilator)
     - ECO B, tiles and clk cycles
     - ECO C, tiles and clk cycles
     - wall time
     - added
   * - ``table_switch``
     - 12, 41,819
     - 27, 117,511
     - 1.7 s
     - rounding phases
   * - ``resets`` part 1
     - 16, 152,935
     - 23, 196,438
     - 2.1 s
     - resets with ROUNDING at 0
   * - ``apb``
     - 3, 83,385
     - 3, 110,761
     - 0.6 s
     - two fault windows

The drawn mutants are those of ECO B, with the same three survivors (0, 20 and 94, run record *ECO B release
bench*). None of them is in ECO C's logic, so nine hand-made changes of its registers were run after the tests were
written, in scratch copies through the table switch, reset and apb runs in the simulator of the team:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Change
     - Caught by
   * - ROUNDING resets to 0
     - resets 1 and 3, apb (CONTROL reads 0 after an APB reset)
   * - ROUNDING takes bit 0 of the write data
     - all five runs
   * - ROUNDING taken when COMMIT does not start
     - four runs
   * - CONTROL returns ROUNDING in bit 0
     - four runs
   * - the pending rounding resets to 0
     - all five runs (tiles truncate after a core reset)
   * - the upward copy taken at every pair
     - table switch and resets 3
   * - the downward copy taken at every pair
     - table switch and resets 3
   * - the upward copy resets to 0
     - none
   * - the downward copy resets to 0
     - none

The two pass copies' reset values cannot be seen at the ports. After a core reset every tile's upward pass copies
the pending rounding when it starts the tile's first pair, before any product, and the downward pass copies that
copy in the same way, so no product reads a reset value.

What was not run
----------------

The netlist bench (``gatesim``) and the whole sign-off were not run. The hand-made changes ran in the simulator of
the team only, in five of the twelve runs. The new clear step was not seen to fail on a faulty status unit. Each
run keeps one pclk period and phase, from its seed. The failure on the RTL of 9897f24 was seen in the simulator of
the team only, since the Verilator run on it stopped at the design check, which then counted 13 bench runs.

On the released RTL
-------------------

The runs above used the RTL of 4923fa9. The RTL of b64a723, which release 1.2 holds, changes only the last delay
register before each product, which now holds the complement, so that the layout's scan flop drives the product
directly (*ECO C layout*). The release run of ECO C ran the bench, coverage, mutants and the gate-level bench on the
synthesized and final netlists on that RTL (run record *Whole sign-off of the three revisions*, section Release
1.2).
