Reset crossings
===============

Two faults sat in the crossings between ``clk`` and ``pclk`` since the first RTL, so every revision carried them.
Both show only around resets, and both were found by simulating the whole block from a random power-up state.

- With both resets applied at their minimum lengths, the core could leave reset while its synchronizer still held a
  table request from before the APB reset took effect. The core then copied the held table, which has no reset,
  into its pending table, and every tile was aggregated with a random table while SIM_TABLE read its reset values.
  The same happened, more often, with ``rst_n`` first and ``presetn`` falling late in it.
- A core reset returned the tree statistics' toggle flag to 0. After an APB reset had cleared TREE_CYCLES, the APB
  side took that change for a finished tree and captured the held word of the last tree again.

The cause is the same in both: one side acted on what the other side held before that side's reset took effect,
or took a reset's change of a flag for an event.

Mend
----

The table request into the core's synchronizer is ANDed with the inverse of the APB reset synchronizer's output,
and the acknowledge into the APB side's synchronizer with the inverse of the core's, so each crosses as 0 from the
moment its reset pin falls. Both gates take a second output of the reset synchronizer, ``reset_unbypassed``, which
equals the reset in functional use but has no scan bypass. The tree statistics cross by a four-phase request and
acknowledge in place of the toggle. The core raises the request when a tree finishes and a core reset leaves it
alone, the APB side captures the held word on a rise of the synchronized request only, and the APB reset,
synchronized into ``clk`` by a plain two-flop synchronizer, clears the request. The specification (sections Resets
and Clock-domain crossings) and the interface give the behaviour. ECO B's saturation flags stay ungated, and ECO C's
rounding crosses with the table as before.

Two earlier forms of the mend failed and were replaced before any release run:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Form
     - What failed
   * - tree request held at 0 from the fall of ``rst_n``
     - the specification's bench, run ``test=resets,part=1``: "tree 2 after a core reset is lost from TREE_CYCLES,
       with the reset 0 cycles after its finish" (four errors, offsets 0 to 3). A tree that finishes just before a
       core reset must still show.
   * - gates and a third reset synchronizer fed by the bypassed reset outputs
     - sign-off's shift-mode timing on the base: recovery -3.56 ns from ``presetn`` to the third synchronizer,
       setup -3.82 ns from ``presetn`` to the tree request, because the scan bypass put each reset pin into the
       other clock's domain
   * - ECO B's saturation flags gated like the table acknowledge
     - all nine runs of the specification's saturation status unit bench, which models each flag synchronizer
       cycle by cycle ("synchronizers 10 10 00, the behaviour gives 11 11 00"). The flags need no gate: the passes'
       reset clears them within two ``clk`` edges of the fall of ``rst_n``, and with overlapping resets the APB side
       first takes them at the second ``pclk`` edge after ``presetn`` rises.

Tests
-----

The reset crossing bench (``tests/resets/``, ``make resets``) starts the whole block from a random state in every
trial, redrawn from the trial's seed, and checks the pending table, ECO C's pending rounding and every register
over APB after both resets at their minimum lengths. The tools notes give how it draws the state and what it was
seen to fail on. Its counts on the five revisions, each at its commit:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Case
     - Trials
     - ``d075d15``, failed
     - ``87d0e0c``, failed
     - ``d9c4194``, failed
   * - both resets together, ``pclk`` phase swept
     - 4,000
     - 185
     - 0
     - 0
   * - ``rst_n`` first, ``presetn`` 10 to 14 cycles later
     - 3,000
     - 98
     - 0
     - 0
   * - ``presetn`` first, down to the smallest overlaps
     - 4,000
     - 40
     - 0
     - 0
   * - TREE_CYCLES after an APB reset and a core reset
     - 800
     - 600
     - 0
     - 0

Every revision gave the same counts before the mend. The counts at ``87d0e0c`` and ``d9c4194`` hold for each of the
five revisions.

Single mutations of the mended RTL that the bench does not catch: the acknowledge's gate (it matters only for a commit
in flight during a core reset, and the bench writes no register), the tree request's clear by the APB reset, and the
tree acknowledge put into APB reset. The last two each hide behind the other protection and are caught together.
The pass copies of the table are seen only through a tile in every thousandth trial, and resets are applied only at
their minimum lengths and without traffic.

Layouts
-------

The base was laid out again from its new RTL, and ECO A, B and C ran as scripts on its routed database with no
change of their own. The new base gives the scripts other names and places: ECO A swaps 24 tie cells (the frozen
except list is now written by ``scripts/eco_a_except.py`` from the two final DEFs), ECO B adds 85 cells and resizes
3 with no cell moved, and ECO C takes other spare flops for ROUNDING and its pending copy. The compact derivative's
rounding clone of one product fell at (218, 48) um, where the six nearest rows are full from there to a macro, so
the spare cell search now takes the nearest free span west of a point where those rows are full east of it.

Second round of the reset crossing bench
----------------------------------------

The first form of the bench left three single mutations of the mended RTL alive, applied resets only at their minimum
lengths to an idle block, and never stopped a clock. Seven cases were added to the same bench and its run list, each
checking what the ports show against *Tree aggregator interface* and *Tree aggregator specification*. A tree
finishes at the ``clk`` edge at which the core raises its request, and with the builder idle that edge is K + 1 edges
after the edge that takes the tile's last luma beat, where K is the tree time that TREE_CYCLES gives (2,046 edges for
the short case's first tile, measured on the base). The cases place their trees by that rule and check the placement.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Case
     - Trials
     - What it checks
   * - ``commit_core_reset``
     - 600
     - The alternate table written and committed, with ``rst_n`` falling from 25 ns before the COMMIT's edge W to
       70 ns after it, a third of the falls within 3 ns before W + 1, for 16 or 24 to 80 ``clk`` cycles. The tile after
       the reset must use the committed table where the APB side cannot have taken the acknowledge before the fall,
       the reset table where the request has dropped before the core left reset, and one of the two in between.
       STATUS read during a long core reset must show COMMIT_BUSY 1, and SIM_TABLE keeps the alternate table.
   * - ``tree_apb_reset``
     - 1,200
     - A tree at every ``clk`` edge from C1 - 14 to C1 + 6 (C1 is the first ``clk`` edge after the second ``pclk``
       edge after ``presetn`` rises), a quarter from C1 - 70 to C1 - 15, presetn low for 4 or 5 to 24 cycles.
       TREE_CYCLES must read 0 up to C1, the tree's word from C3 on, either at C2, and the same eight cycles later.
   * - ``tree_clk_stop``
     - 480
     - ``clk`` stops 0 to 47 edges after a tree finishes, and ``presetn`` falls and rises while it is stopped (in a
       quarter of the trials ``clk`` runs again during the reset). TREE_CYCLES must read 0 after the reset, with ``clk``
       stopped and after it runs again, and the next tree must show with count 2.
   * - ``traffic``
     - 300
     - ``rst_n`` alone (16 to 300 cycles), ``presetn`` alone (4 to 40) or both overlapping, while a tile streams and
       APB reads and writes run, in a third of the trials with a commit crossing. Every register read during and
       after the reset against a register model, COMMIT_BUSY clearing, STATUS 0, the ready outputs within 9 cycles, no
       disparity word after the core reset's minimum length, the tile in flight complete after an APB reset, the
       next tile with the table that the rules give, and TREE_CYCLES after it.
   * - ``pclk_stop``
     - 480
     - ``pclk`` stops at each edge from three before to eight after tree A's first ``pclk`` edge, and tree B finishes
       while it is stopped or within 8 cycles of the restart. Checked against the interface, section Fields, on
       TREE_CYCLES when ``pclk`` stops.
   * - ``ratio``
     - 40
     - Trees, an APB reset and two core resets with ``clk`` at 20 ns and 100 ns and ``pclk`` at 10 ns, and with
       ``pclk`` at 40 ns and 80 ns and ``clk`` at 1.122 ns. Each tree must show within 4 ``pclk`` cycles.
   * - ``apb_completing``
     - 160
     - ``presetn`` falls inside the access cycle of a SIM_TABLE write, a COMMIT, a write of 1 to SATURATION (with a
       flag held in ECO B and later) or a read. The master either holds the access or lets it go after the edge that
       would have completed it. ``apb_pready`` must fall at once, the held access complete at the fifth ``pclk``
       edge after ``presetn`` rises, and the registers, SATURATION and the next tile show the access only if it
       completed at the ports.

A trial where the block and the documents part is counted and printed with ``NOTE`` in every run, and failed when
the run has ``+strict``. ``tests/resets/misses.txt`` runs those trials strictly, and fails.

Mutants
~~~~~~~

Each mutation was made in a copy of the base's sources, and the whole run list run on it. With no mutation every case
passes on every revision.

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - Mutation
     - Case that fails
     - Failed trials, whole list
   * - table acknowledge without its gate (``acknowledge_sent = acknowledge``)
     - ``commit_core_reset``
     - 55 of 600, every other case 0
   * - tree request without the APB reset's clear
     - ``tree_apb_reset``
     - 423 of 1,200, every other case 0
   * - tree acknowledge held at 0 during the APB reset
     - ``tree_clk_stop``, ``ratio``
     - 190 of 480, and 1 of 40 at ``clk`` 100 ns

A typical failure of the first: "rst_n falls 9.348 ns after the commit's edge W for 30 clk cycles, tile 3: STATUS
reads 00000000 while the core is still in reset, expected COMMIT_BUSY 1 and CORE_BUSY 0; tile 3 after the core reset
uses the reset table, expected the committed table". Of the second, trees from C1 - 9 to C1 show 0x000107FD where
the interface gives 0, and 28 trees at C2 show where the mended RTL shows none. Of the third, TREE_CYCLES reads
0x000107FD four ``pclk`` cycles after the APB reset with ``clk`` stopped, where it must read 0.

Counts on the five revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make resets`` with the bench of commit ``80198e3`` (``73ad368`` changes only a message) on each revision's copy.
Every case has the same count of failed trials (0) and of disagreements on all five, except ``apb_completing``, whose
clear of SATURATION has no flag to act on in the base and ECO A.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Case
     - Trials
     - Failed
     - Disagree with the documents
   * - ``together``, ``core_first``, ``apb_first``, ``tree_cycles``
     - 11,800
     - 0
     - 0
   * - ``commit_core_reset``, ``tree_apb_reset``, ``tree_clk_stop``, ``traffic``, ``ratio``
     - 2,620
     - 0
     - 0
   * - ``pclk_stop``
     - 480
     - 0
     - 25 on every revision
   * - ``apb_completing``
     - 160
     - 0
     - 0 on the base and ECO A, 20 on ECO B, ECO C and the compact derivative

The whole list took 52 s on the base at four jobs, and 76 to 87 s on each ECO copy at two jobs with four revisions
running together.

Where the block and the documents part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A tree that finishes shortly after TREE_CYCLES takes a pending tree once ``pclk`` runs again never shows. In trial
  26 of seed 57, ``pclk`` stops after the edge before A's first ``pclk`` edge, so A's update is still pending, and B
  finishes 8.855 ns after the edge at which TREE_CYCLES takes A after the restart. TREE_CYCLES reads 0x000107FD (A)
  from then on and never 0x000207F7 (B). The interface, section Fields, says that TREE_CYCLES is updated within 4
  ``pclk`` cycles after each tree finishes. B finishes while A's request is still raised, or while the core still
  sees the acknowledge, so it raises no new request. All 25 such trials had A pending and B 3.3 to 30.0 ns after
  that edge. The paragraph's exception covers only a tree within about one ``clk`` cycle of that edge.
- In ECO B and later, a write of 1 to SATURATION that meets the fall of ``presetn`` in its access cycle clears a held
  flag, although it never completes at the ports. In trial 6 of seed 55 the access cycle starts at ``pclk`` edge E1,
  ``presetn`` falls 8.371 ns later for 4 cycles, and the master lets the access go after E2. STATUS then reads
  0x00000000. The interface, section Saturation status, Resets, says that after ``presetn`` alone the core keeps its
  flags and a held flag sets SATURATION again, so a later read returns 1. Inside, the access completes at E2 from
  the registered ready, the clear request stays up until the registered APB reset clears it at E3, and the core
  clears its flags. All 20 such trials show it. A master that holds the access sees it complete at the fifth edge
  after ``presetn`` rises, as the interface gives. A SIM_TABLE write or a COMMIT in the same cycle also takes effect
  inside, but the register reset at E3 and the gated table request hide both, and the ports show what the
  interface gives.
- With ``clk`` at 100 ns, an APB reset of its minimum length can pass without the tree request's clear, because the
  unbypassed reset is high for less than one ``clk`` period. A tree at C1 then shows (trial 18 of seed 67,
  ``presetn`` low 4 cycles and rising 4.791 ns before a ``pclk`` edge: 0x000107FD where the interface gives 0), in 3
  of 100 trials. The documents name no range of clock ratios, and the minimum lengths are derived at the block's
  clocks. This run is in the list of misses and not in the bench's run list.

Seen and not seen
~~~~~~~~~~~~~~~~~

No word from two trees was seen in 480 trials of ``pclk_stop``. The simulation has no delays, so all bits of the
held word change at one ``clk`` edge and are taken at one ``pclk`` edge, and such a word cannot arise in it. A tree at
C2 never showed on any revision (42 trials each). In the case of ``pclk`` stopped before U + 3, three trees
that finished within three ``pclk`` cycles of the restart showed; the interface says that TREE_CYCLES next changes
with the first tree at least three cycles after the restart, which the bench reads as allowing either.

Not checked: the disparity words of a tile cut by a core reset (only that none follows the minimum length), CORE_BUSY
while a tile streams, the saturation clear's timing under a reset, ratios between ``clk`` and ``pclk`` other than
the four listed, resets with a clock stopped other than the APB reset of ``tree_clk_stop``, scan mode, and four
states.
