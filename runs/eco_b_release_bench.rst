ECO B release bench
===================

ECO B's release run failed its mutants check, because at a release only the design's own bench counts and that
bench caught 25 of 30 mutants (83.3%, bar 85%). No legal input can set SATURATION, so three mutants of the status
logic were caught only by the extra bench ``tb/saturation_fault_tb.sv``: 13, the clear's STATUS write condition
inverted, 17, the first stage of the acknowledge synchronizer stuck at 1, and 22, the clear request's late copy
reset to 1. We moved the fault into the copy's 256x256 macro model and the saturation checks into the design's own
bench, in ``eco/eco_b_tests.patch`` (commits 9730e4f and 200bb2c). The RTL and the mutant draw are unchanged. The
own bench now catches 28 of 30 (93.3%) and 19 of 20 in control logic (95%), the same as with the extra bench.

Cause and fix
-------------

The interface names the only way the bit can be set, a corrupted word of the upward accumulator. The bench may not
reach inside the block, so the fault has to come from the macro model, which the sign-off command keeps as an
instance in the RTL and in every netlist. With ``+sram_fault=u_upward_accum`` and ``+sram_fault_ns=FROM:TO,...`` the
model returns all ones for every read of the instance whose path contains the name, in each window of simulation
time. The upward cost adder of every node with children then saturates. The model finds itself as
``dut.u_upward_accum.u_macro`` in the RTL and as ``dut.u_u_upward_accum.u_macro`` in the synthesized, final and
mutated netlists, and prints one line when armed.

The apb run of the copy's ``design.json`` carries the plusargs, and the bench reads the same windows. Its
saturation phase runs before the run's register checks. Tiles that stream while a window can reach them are
checked for burst length and latency only, and one tile after the first clear is checked against the model.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Window (us)
     - Steps
   * - 8 to 9
     - SATURATION reads 0 every 20 pclk cycles while tiles stream before the fault, and 1 within 46 clk cycles of the
       fault. It still reads 1 after 60 pclk cycles with bit 8 at 1 on the idle bus, after two STATUS writes with
       bit 8 at 0 (both in error), writes of CONTROL, a SIM_TABLE register and an unmapped address with bit 8 at 1,
       reads of ID and STATUS with bit 8 in the write data, and while the tiles drain. A clear reads 0 at once and
       through a checked tile.
   * - 29 to 30
     - A core reset alone after the fault keeps the bit, also for a read in the first pclk cycle after it. An APB
       reset alone then returns it to 0 for good, because the core reset cleared the flags.
   * - 39 to 40
     - Six APB resets alone over a held flag, each with a read started 1 to 6 pclk edges after ``presetn`` rises.
       Data taken at edges 4, 4, 4, 5, 6 and 7 read 0, 0, 0, 1, 1 and 1: the first edge at which the APB side acts
       gives 0 and every later one 1. Both resets then clear the bit and the flags, and it reads 0 from the first
       pclk cycle after them on.
   * - 57 to 58
     - A clear followed by an APB reset in the next pclk cycle. The request has reached the core, so the flags are
       clear and the bit reads 0 after the reset. Both resets end the phase.

Each step waits for its window and fails when it arrives late. The traffic of the second, third and fourth windows
starts 1.96, 2.46 and 3.53 us before it is due. The apb run fails when its plusargs give fewer than four windows,
and when SATURATION is still 0 at the end of a window. With ``+sram_fault=u_no_such_macro`` the run fails::

    ERROR at 9074.463 ns, clk cycle 8088: SATURATION still 0 after fault window 1 (8000:9000,29000:30000,39000:40000, +sram_fault=u_no_such_macro)

and without the plusargs::

    ERROR at 49.163 ns, clk cycle 44: the apb run needs +sram_fault and 3 windows in +sram_fault_ns, got 0

Both were seen with the three-window version of the phase, which fails in the same places.

Results
-------

All runs used the committed configuration with ``-D variant=eco_b``, or a scratch copy of it under
``build/satbench/`` whose ECO B file lacks the ``[[extra_bench]]`` entry, on CPUs 0 to 3 with ``-j 4``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Before (release run)
     - Own bench alone
     - With the extra bench
   * - mutants, all
     - 25 of 30, 83.3%
     - 28 of 30, 93.3%
     - 28 of 30, 93.3%
   * - mutants, control logic
     - 19 of 20, 95%
     - 19 of 20, 95%
     - 19 of 20, 95%
   * - lines, branches
     - 99.7%, 99.2%
     - 99.9%, 99.4%
     - 99.9%, 99.4%
   * - survivors, all
     - 0, 13, 17, 20 and 22
     - 0 and 20
     - 0 and 20
   * - survivors, control logic
     - 94
     - 94
     - 94

The extra bench changes no verdict: the two runs differ only in the run that caught mutant 7 first. ``--only
lock,design,bench`` passed (lock 2 of 2, design 14 of 14, bench 16 of 16) with 12 cycles per pixel, a latency of
1,047 and spread 0, and a tree time of 2,558. The apb run now simulates 94 us instead of 27 us, in 0.47 s, and the
twelve runs took 12.6 s together (15.3 s in the earlier bench check of ``build/signoff/lead-eco_b-bench``; wall
times vary with the machine's load). ``--only gatesim`` passed 24 of
24 on the synthesized and the final netlist in 990 s. The apb run passed from three random starts and from all ones on
both, in about 5.3 s a start on the synthesized netlist and 26 to 28 s on the final one, with the same times of
setting and the same APB reset map as in the RTL.

Run times on four cores:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Output
     - Time
   * - ``--only lock,design,bench``
     - ``satbench-bench``
     - 103 s
   * - ``--only coverage,mutants``, own bench alone
     - ``satbench-mutants-own``
     - 196 s and 538 s
   * - ``--only coverage,mutants``, with the extra bench
     - ``satbench-mutants``
     - 192 s and 522 s
   * - ``--only gatesim``
     - ``satbench-gatesim``
     - 990 s

The mutants check's repeat commands of the three former survivors fail in the new phase, and the same command with
``+signoff_mutant=150`` (no mutant) passes::

    build/signoff/satbench-mutants-own/mutants/runs/13.log.cmd
    ERROR at 9626.003 ns, clk cycle 8579: STATUS.SATURATION reads 0 60 pclk cycles after the fault, with bit 8 at 1 on the idle bus, expected 1

    build/signoff/satbench-mutants-own/mutants/runs/17.log.cmd
    ERROR at 9074.463 ns, clk cycle 8088: SATURATION still 0 after fault window 1 (8000:9000,29000:30000,39000:40000,57000:58000, +sram_fault=u_upward_accum)

    build/signoff/satbench-mutants-own/mutants/runs/22.log.cmd
    ERROR at 46719.575 ns, clk cycle 41640: STATUS read from pclk edge 4 after an APB reset over a held flag, data at edge 5: SATURATION 0, expected 1

The three runs end with ``BENCH FAIL`` (79, 88 and 1 errors), and the run without a mutant with ``BENCH PASS``
after the phase (``saturation phase over at 66755.4 ns, 6 tiles unchecked``).

Two hand-made changes of ``saturation_status.sv`` in scratch copies, run through ``--only bench`` with the apb run
alone, show the steps that no drawn mutant reaches. A core reset that keeps the flags fails 10 reads after the core
reset and the APB reset and 10 after both resets. Flags that ignore the clear fail 33 reads through the checked tile
after the first clear and 10 after the APB reset that cut a clear short.

Survivors
---------

The three survivors are the base's, and the fault does not change the reasoning of the first mutant runs (run
record *First mutant runs*). Mutant 0, bit 6 of the constant 65,535 in a lane pair merge, differs only for a lane
cost from 65,472 to 65,534. With rounded products each of a tile's 255 weighted
products in the upward pass can add at most half a unit, so the legal bound grows from 63,528 to about 63,656, well
below that range. The fault makes such costs possible (a parent read outside a window over a child saturated inside
it gives 65,279 plus the parent's cost), but only in tiles that the model does not predict, whose results the bench
cannot check. Mutant 20, the table crossing's ``!acknowledge`` stuck at 1,
reloads the pending table with the value that it already holds. Mutant 94, the union-find unit's busy inverted,
changes only the builder's clock gate and so its power.

With ``tb/saturation_fault_tb.sv`` dropped from the patch (commit 5346675), ``make eco-b-source`` and the scratch
configuration's ``--only lock,design,bench`` pass again (design 14 of 14, bench 16 of 16, 109 s). The committed
configuration still names that bench under ``[[extra_bench]]`` until its entry is removed.

What was not run
----------------

The release run and the whole sign-off were not run, so the release figure above is the mutants check's own note
(``93.3% by the design's own bench alone, which is what binds at a release``). The phase runs at one pclk phase
and period, those of the apb run's seed 10, where the retired bench drew two. A clear cut short by an APB reset in
the same pclk cycle as its write was not tried. Both passes can clip under the fault, and the bench cannot tell
which flag set the bit, so a fault in the path of one flag alone can be hidden by the other. That path is checked
by the saturation status unit bench, whose 9 runs and the aggregation bench's 52 still pass with the new model
(``unit-aggregation`` and ``unit-saturation-status`` run inside the copy, 32 s).
