ECO B tests
===========

ECO B's sticky SATURATION bit can never be set by a legal input, so the top-level testbench can only show that it
stays 0 and that its write-one-to-clear is a legal access. Its set, hold and clear, the clear's handshake and the
resets are checked by two unit testbenches that drive the clips themselves. These benches, and the sign-off bench
below, come with
``eco/eco_b_tests.patch``, applied to the ECO B copy after ``eco_a.patch`` and ``eco_b_rtl.patch`` (the RTL of
commit 44aa91f). The expectations come from the interface, section Saturation status, and the specification,
section ECO B, saturation status.

What the benches check
----------------------

The saturation status bench (``tests/unit/saturation_status_tb.sv``) runs the whole block with idle streams and
forces the two clip inputs of ``u_saturation_status``. A reference follows the specification edge by edge from the
module's own inputs (flags, the request and its late copy, every synchronizer stage and the bit), takes the
design's state once every register is known, and from then on every register must match it after every edge.
Beside it, ten assertions check single rules (a reset clears, a clip sets its flag, the clear reaches the flags, the
write wins, the bit is sticky and rises only from a synchronized flag outside a clear), every write-one-to-clear
pulse must come from a completed STATUS write with bit 8 at 1, every STATUS read must return the bit as it was when
the setup phase ended, and SATURATION must never be set by a clip older than the last clear write. Clock edges
never coincide (clk on odd, pclk on even picoseconds), so the reference sees what every synchronizer stage sees.

A run goes through the start (both resets, or one alone from a random state), set, hold and clear on each pass, a
clip held through a clear, each reset alone with a read in the first cycle after it, a one-cycle clip in every clk
cycle from three pclk cycles before a clear to the end of its handshake, a second clear 0 to 4 pclk cycles after the
first with a clip in every clk cycle between them, each reset alone and both together at their minimum lengths (16
clk, 4 pclk) starting in every clk cycle of the clear's handshake and of a flag's transfer (372 resets, each
followed by an access in the first pclk cycle after it), and 400 random steps of clips, clears, STATUS accesses and
resets.

The aggregation core's bench gets a ``clips`` test. It forces the clip output of one lane's adder for one cycle,
every third cycle, at the lane's port, so the sums and the results are still checked. A clip must reach the pass's
output exactly when its adder works on a node (the upward cost adder in stages 6 and 7, the upward group adder and
the downward cost adder in stages 8 and 9), at one fixed latency for each adder, and nothing else may reach it. In
every run of that bench, from an unknown or a random start, both clip outputs must stay 0 with legal costs.

The top-level bench reads STATUS every 500 cycles through the sustained workload and at its end, writes 1 to bit 8
and reads 0 back, and makes random STATUS writes, each in error exactly when bit 8 is 0. A STATUS read or a clear
comes in the first pclk cycle after each reset alone and both. The core reset sweep across a commit now has a tile
in flight and a clear right after the commit, so its 111 resets cross every clk cycle of the clear's handshake. The
APB reset sweep does the same while tiles stream, and 59 pairs of resets together start in each clk cycle of a
clear's handshake with a tile in flight. The degenerate run resets the core 8 and 20 beats before a pair's end of
the saturation case, near the end of the previous pair's upward pass where its sums are largest, and requires
SATURATION to stay 0 after the next tile. Every run ends with a STATUS read that expects bit 8 at 0.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Target or run
     - Result
     - Note
   * - ``make eco-b-unit``, saturation status bench
     - 9 of 9 pass
     - three in four states, six from random starts of the block; clk/pclk ratios 8.90, 3.68, 1.39, 8.88 and 9.21
   * - ``make eco-b-unit``, aggregation core bench
     - 52 of 52 pass
     - 26 runs, each from an unknown and a random start, two of them ``clips``
   * - top-level bench in the simulator, 12 runs
     - 12 of 12 pass
     - 9.6 s together on one thread in Verilator (7 s before), 12 cycles per pixel, latency 1,047, spread 0
   * - the same 12 runs through the sign-off command, ``--only design,bench`` on the ECO B copy
     - design 14 of 14, bench 16 of 16
     - 60 s with the build; figures 12 cycles per pixel, latency 1,047, spread 0, tree time 2,558

``make eco-b-unit`` took 30 s including the copy. The unit benches ran in the simulator that ``tools/README.rst``
names, the top-level bench in Verilator 5.046 and through the sign-off command with a configuration outside the
repository that names the copy's design description. In the clear sweep at the nominal clocks, one-cycle clips up
to 25 or 26 clk cycles after the write's completion W were cleared and every later one was kept, while W + 3 lies
26.7 clk cycles after W, as the interface's table gives. In the ``clips`` runs the upward cost clips arrived one cycle late
and the other two in their own cycle; the upward group adder and the downward cost adder were driven at a pass's
first node 3 to 16 times a run, where they must not count.

Bad inputs
----------

Each check was seen to fail on mutated copies of the patched RTL, made and run by a script outside the repository
(the simulator, four saturation status runs, six aggregation runs and the twelve top-level runs). The top-level runs were
made for the mutants that name them below and for the four qualification mutants.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - First failures
   * - clear wins over a clip in the core
     - status bench, every run: ``flags 0 0, the behaviour gives 0 1``
   * - clear synchronizer with one stage
     - status bench, every run: flags or synchronizer differ from the reference
   * - flag synchronizer with one stage
     - status bench, every run: ``SATURATION 1, the behaviour gives 0``
   * - acknowledge synchronizer with one stage
     - status bench, every run: ``clear synchronizer 10, the behaviour gives 11``
   * - a clip wins over the clear in pclk
     - status bench, every run: ``SATURATION 1, the behaviour gives 0``
   * - pending without the acknowledge
     - status bench, every run
   * - pending without the late request
     - status bench, every run, in the second-clear sweep: the reference, ``SATURATION set by a clip older than the
       last clear write`` and ``a clip before a second clear write, 2 pclk cycles after the first, survived it``
   * - acknowledge wins over a write
     - status bench, every run: ``clear synchronizer 10, the behaviour gives 11``
   * - flags ignore the clear
     - status bench, every run
   * - core reset keeps the flags
     - status bench, every run
   * - core reset sets the upward flag
     - status bench, every run; top bench, every run (``STATUS.SATURATION reads 1 during the sustained workload``,
       the first read after both resets in resets run 3)
   * - APB reset keeps the bit
     - status bench, every run
   * - APB reset sets the bit
     - status bench, every run; top bench, every run (the read in the first cycle after the APB reset in resets
       run 1)
   * - bit 8 not read
     - status bench, every run: ``STATUS bit 8 reads 0, SATURATION held 1``
   * - bit 8 reads CORE_BUSY
     - status bench, every run; top bench, 9 runs (workload, the first read after a core reset, the core and APB
       reset sweeps, the end of each run)
   * - clear on a STATUS write without bit 8, or never
     - status bench, every run: the clear pulse check
   * - a clear sets the bit
     - status bench, every run; top bench: ``APB read of 008: 00000100`` after the write of 1 (apb run), and the
       reads before and after the core and APB reset sweeps
   * - no error for a STATUS write with bit 8 at 0
     - status bench, every run; top bench, apb run, both the directed and the random STATUS writes
   * - downward clips not qualified
     - aggregation bench, every four-state run tried (unknown clip output) and the clips runs from a random start
       (``downward clip output 1 with no qualified clip``); the reset run from random start 3 passed
   * - upward group clips not qualified
     - aggregation bench, every run tried; top bench, degenerate run: ``STATUS.SATURATION reads 1 after a core reset
       in a pass of the largest sums``
   * - upward cost clips not qualified
     - aggregation bench, every four-state run tried and the clips runs from a random start (``clip of the upward
       cost adder ... outside its stages reached the output``); the reset run from random start 3 passed
   * - upward cost clips taken in stages 7 and 8
     - aggregation bench, clips runs: ``qualified clip of the upward cost adder ... output 0 in its cycle and 0 in
       the next``

The register stage of the upward cost clips without its reset survived every bench. Its input is 0 from the first
cycle of a core reset, because the reset clears the stage valid bits, and the flags are held clear for the whole
reset, so with a reset of at least two cycles the missing reset cannot be seen at any port or register that the
benches read.

Sign-off bench with a memory fault
----------------------------------

The whole sign-off of ECO B failed its mutants check with the top-level bench alone, 25 of 30 caught (83.3%, bar
85%). Three of the five survivors are in the status logic, which no port input can reach: the STATUS write
condition of the clear inverted (``apb_registers.sv`` line 149, survivor 13), the first stage of the clear
acknowledge's synchronizer stuck at 1 (survivor 17), and the clear request's late copy reset to 1 (survivor 22). The
other two are the base's.

The saturation status bench cannot count for mutants. Tried as an extra bench in a configuration outside the
repository, it passed in Verilator on the RTL, but the mutants check runs every bench on a flattened netlist of the
design, in which only the macros and the clock gate cells remain as instances, and the bench did not build there::

    Can't find definition of 'u_saturation_status' in dotted scope/variable: 'dut.u_saturation_status'

To build in Verilator at all, which takes no sequence before an implication, that bench now checks the rule that
SATURATION rises only from a synchronized flag outside a clear in a process. The process was seen to fail on a copy
that sets the bit without the pending term. The 52 aggregation runs and 9 saturation status runs of
``make eco-b-unit`` pass on the new patch.

``eco_b_tests.patch`` therefore adds a second top-level bench, ``tb/saturation_fault_tb.sv``, which checks the bit
at the ports and makes the saturation with the fault that the interface names, a corrupted memory word. A module
bound into the 256x256 macro model by its module name forces the upward accumulator's read data to all ones while
the bench asks for it, so the cost adder of every node that reads its children's sum saturates. The macro models
stay instances in every build, so the bind finds the accumulator by its path in the RTL and in the flattened netlist
alike, and the bench fails unless it finds exactly one. Both streams carry random beats in every cycle, which is
always a legal stream. A run checks that:

- SATURATION reads 0 through 6,000 clk cycles of traffic without the fault,
- it reads 1 within 20,000 clk cycles of the fault (53 to 81 were seen), and still 1 after 6,000 cycles for the
  saturated sums to drain, 60 idle pclk cycles with bit 8 of the write data at 1, two STATUS writes with bit 8 at 0
  (both in error) and an identity read,
- a clear reads 0 at once and for the next 2,000 clk cycles,
- a core reset alone keeps the bit, also for a read in the first pclk cycle after it,
- after each of six APB resets alone over a held flag, a read started k pclk edges after ``presetn`` rises (k = 1
  to 6) returns 0 when its data were taken at the first edge at which the APB side acts, and 1 when taken later.
  The data edges were 4, 4, 4, 5, 6 and 7.

A run simulates 36 us in about 0.4 s, so the twelve top-level runs and the two runs of this bench (``+seed=1`` and
``+seed=2``, which draw different clock phases) took 17.5 s together in the mutants check. The runs below used a
configuration outside the repository that includes the ECO B sign-off and adds:

.. code-block:: toml

   [[extra_bench]]
   top = "saturation_fault_tb"
   files = ["build/eco/b/src/tb/saturation_fault_tb.sv"]
   timescale = "1ns/1ps"
   plusargs = ["+seed=1", "+seed=2"]

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Top-level bench alone (whole sign-off)
     - With the fault bench (``--only mutants``, ``--only coverage``)
   * - mutants, all
     - 25 of 30, 83.3%, fail
     - 28 of 30, 93.3%, pass
   * - mutants, control logic
     - 19 of 20, 95%
     - 19 of 20, 95%
   * - lines, branches
     - 99.7%, 99.2%
     - 99.9%, 99.4%

The first run of the fault bench (``+seed=1``) caught the three survivors:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Survivor
     - First failure
   * - 13
     - ``60 pclk cycles after the fault, with bit 8 on the idle bus: SATURATION reads 0, expected 1``
   * - 17
     - ``first fault: SATURATION still 0 20000 clk cycles into the fault``
   * - 22
     - ``read from pclk edge 4 after an APB reset over a held flag, taken at edge 5: SATURATION 0, expected 1``

Both runs failed with the same three messages on RTL copies that carry a hand-made equivalent of each change (for
survivor 17, the acknowledge synchronizer's input tied to 1). Survivors 0, 20 and 94 remain, the base's winner merge
constant, table crossing acknowledge and union-find busy. The design and bench checks still pass with the extra
bench in the configuration (design 14 of 14, bench 16 of 16).

An extra bench counts for the mutants and coverage checks but not at a release. The check notes ``83.3% by the
design's own bench alone, which is what binds at a release``, so a release run of ECO B still misses the mutants bar
by one mutant. The top-level bench must not reach inside the block, and without that it cannot see the status logic.

Clear at clock ratios below 2
-----------------------------

Built in Verilator (``--binary --timing``, the files of ``tests/unit/saturation_status.f``), the saturation status
bench fails at clk to pclk ratios below 2. With the clocks of its run 15 (3,331 and 4,637 ps) 15 of 40 seeds failed,
at 3,331 and 6,500 ps 2 of 40, and none of 40 at 3,331 and 8,000 ps, 2,718 and 10,000 ps or 1,122 and 10,000 ps. Run
15 itself fails in the second-clear sweep::

    ERROR at 9288574, clk 2788, pclk 2004: SATURATION set by a clip older than the last clear write

A second clear write at W that meets the first handshake's acknowledge raises the request for one pclk cycle, and
the late copy covers the next. When two clk periods are longer than a pclk period, the core's synchronizer can take
more than the first cycle to pass the request, the new acknowledge rises only at W + 3, and the pending state is 0
at that edge. A flag from a clip before W that is already through its synchronizer then sets SATURATION. At the
specification's clocks (ratio 8.9) the core sees the request within the first cycle, as steps 2 and 3 of the
interface's clearing sequence have it, so this cannot happen there, but the interface states no minimum ratio. The
simulator's runs at ratio 1.39 pass because the clock phases that their seeds draw never produce the case. This miss
is open: the RTL was not changed, and the sign-off bench runs at the specification's clocks only.

What was not checked
--------------------

The top-level bench cannot reach inside the block, so it sees a missing qualification only where leftover sums
clip after a core reset. Of the three adders only the upward group adder clipped there; the downward and upward cost
qualification are checked by the aggregation bench alone. The saturation status bench drives the clips at the
status logic's inputs, not through the passes, and the aggregation bench checks the passes' clip outputs, not the
flags behind them; the wire between the two is checked only by their names in the RTL. Gate-level runs of the unit
benches were not made.
