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
checking what the ports show against *Tree aggregator interface* and *Tree aggregator specification*. The interface
gives the tree time as the ``clk`` cycles from the last luma beat to the finished tree, so a tree finishes at the edge
F that lies K edges after the edge that takes the tile's last luma beat, where K is the tree time that TREE_CYCLES
gives (2,045 for the short case's first tile). ``tree_done`` is high in the cycle after F, and the core raises its
request at F + 1. A probe in a copy of the bench saw ``tree_done`` rise 2,045 edges after the last luma beat on the
base. Case ``tree_apb_reset`` places and names its trees by F and checks the placement. Until ``7bee467`` it placed
them by the request edge, one edge later. The other cases still count from the request edge, and their figures
below are given at it.

Every ``presetn`` in the bench lasts at least four ``pclk`` cycles and three ``clk`` cycles, as the specification's
section Minimum lengths asks, so 30 ``pclk`` cycles at ``clk`` 100 ns, 6 at 20 ns and 4 at the block's clocks.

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
     - 1,400
     - A tree that finishes at every ``clk`` edge from C1 - 14 to C1 + 6 (C1 is the first ``clk`` edge after the
       second ``pclk`` edge after ``presetn`` rises), a quarter from C1 - 70 to C1 - 15, ``presetn`` low for its
       minimum length or up to 20 cycles longer. TREE_CYCLES must read 0 for a tree that finishes up to C1, the
       tree's word from C3 on, either at C2, and the same eight cycles later. 1,200 trials at the block's clocks, and
       100 each with ``clk`` at 100 ns and 20 ns.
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
       TREE_CYCLES when ``pclk`` stops, with the closing window below. Every tree that shows must show whole, and
       a tree that finishes after the restart must show within 4 ``pclk`` cycles or not at all.
   * - ``ratio``
     - 40
     - Trees, an APB reset and two core resets with ``clk`` at 20 ns and 100 ns and ``pclk`` at 10 ns, and with
       ``pclk`` at 40 ns and 80 ns and ``clk`` at 1.122 ns. Each tree must show within 4 ``pclk`` cycles, and
       TREE_CYCLES must read 0 after the APB reset and after the first core reset.
   * - ``apb_completing``
     - 200
     - ``presetn`` falls inside the access cycle of a SIM_TABLE write, a COMMIT, a write of 1 to STATUS bit 8 (with a
       flag held in ECO B and later), a read, or a CONTROL write with ROUNDING (0x00000001, or 0x00000003 after a
       commit with truncation). The master either holds the access or lets it go after the edge that would have
       completed it. ``apb_pready`` must fall at once, and the held access complete at the fifth ``pclk`` edge after
       ``presetn`` rises. The registers and the next tile show a table or CONTROL write only if it completed at the
       ports, and SATURATION reads 0 after the clear either way.

``tests/resets/misses.txt`` holds the runs that fail and stay out of the run list that CI runs. It now holds one
run, which lies outside the documented rule (below).

The corrected rules
~~~~~~~~~~~~~~~~~~~

The bench of ``80198e3`` counted, without failing them, 25 trials of ``pclk_stop``, 20 of ``apb_completing`` in
ECO B, ECO C and the compact derivative, and 3 of 100 at ``clk`` 100 ns with a 4-cycle ``presetn`` as disagreements
with the documents, and ``38bfe2f`` corrected the documents to state how the block behaves in all three places. The
bench now checks each corrected rule strictly.

*A tree after the capture that follows a restart of* ``pclk``. Let P be the ``pclk`` edge at which TREE_CYCLES takes
the latest value after the restart, where the acknowledge rises. The RTL of the status crossing and its two-flop
synchronizers gives these steps:

- the core sees the acknowledge through two flops and drops its request at the third ``clk`` edge after P
- the APB side's synchronizer takes the low request at the next ``pclk`` edge, which is P + 1 wherever three ``clk``
  cycles are shorter than one ``pclk`` cycle, and the acknowledge falls two ``pclk`` edges later, at P + 3
- the core sees that fall at the second ``clk`` edge after P + 3, and until then a tree's request is cleared at the
  next ``clk`` edge

So a tree that finishes at a ``clk`` edge after P, up to and including the first ``clk`` edge after P + 3, may never
show. At the block's clocks the window ends 30.0 to 31.1 ns after P. Up to the third ``clk`` edge after P the request
has not yet dropped and the tree never shows. Later in the window its request lasts one ``clk`` cycle, and it shows
only if a ``pclk`` edge after P + 1 falls inside that cycle (P + 2 or P + 3 at the block's clocks), because the edge
before it then saw the request low. The interface's "about three ``pclk`` cycles and three ``clk`` cycles" covers
this window. The bench accepts either outcome inside the window, and outside it every tree must show within 4
``pclk`` cycles. On every revision 27 of the 480 trials finished inside the window, 3.3 to 30.0 ns after P, and 2
of them showed (19.4 and 29.9 ns after P, with P + 2 and P + 3 inside their one-cycle requests). All 27 did as the
one-cycle request predicts, and the first tree after the window (31.5 ns after P, whose window ended at 30.4 ns)
showed.

*An access whose access cycle has begun when* ``presetn`` *falls*. It completes inside at the next ``pclk`` edge
from the registered ready, one edge before the registered APB reset undoes it. In ECO B and later a write of 1 to
STATUS bit 8 then clears the held flag. The bench checks that SATURATION reads 0 after the reset and on a read ten
``pclk`` cycles later, and 1 again after a new saturation, with the master holding the access or letting it go (40
trials a revision). In ECO C and the compact derivative a CONTROL write with ROUNDING in the same cycle leaves
ROUNDING at its reset value, so CONTROL reads 0x00000002 when the master lets the access go, and the rounding written
(0x00000000 or 0x00000002) when the held access completes after the reset. The next tile uses the reset table, with
the core's rounding from before the access when the master lets it go, since the reset holds back the COMMIT's
request, and with the written rounding when the master holds it (40 trials a revision, 20 of them after a commit
with truncation, so that the core's rounding differs from ROUNDING's reset value).

*A slower* ``clk``. With ``presetn`` at least three ``clk`` cycles long, ``tree_apb_reset`` at ``clk`` 100 ns and 20 ns
places trees from C1 - 70 to C1 + 6 and passes its rule in all 200 trials, and ``ratio`` passes at both periods. The
minimum 4-cycle ``presetn`` at ``clk`` 100 ns stays in ``misses.txt`` as a run outside the documented rule. It
shows why the rule is there, since it fails 3 of 100 trials on every revision. In trial 17 of seed 67, ``presetn``
is low for 4 cycles and rises 8.557 ns before a ``pclk`` edge, the synchronizer into ``clk`` misses the reset, and a
tree that finishes at C1 - 1 reads 0x000107FD where the interface gives 0.

Mutants
~~~~~~~

Each mutation was made in a copy of the base's or an ECO copy's sources, and the whole run list, or the case
named, was run on it with the bench of ``48b6246``, and the mutations of the tree request's clear also with the
bench of ``7bee467``. With no mutation every case passes on every revision.

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - Mutation
     - Case that fails
     - Failed trials
   * - table acknowledge without its gate (``acknowledge_sent = acknowledge``)
     - ``commit_core_reset``
     - 55 of 600, every other case 0
   * - tree request without the APB reset's clear
     - ``tree_apb_reset``
     - 480 of 1,400 with ``7bee467`` (468 at the block's clocks, 6 at ``clk`` 100 ns, 6 at 20 ns), 429 with
       ``48b6246``, every other case 0
   * - APB reset into ``clk`` through one flop in place of two, so the request's clear ends one edge early
     - ``tree_apb_reset``
     - 48 of 1,400 with ``7bee467``, every tree that finishes at C1, every other case 0. The bench of ``48b6246``
       passes it in all cases
   * - tree acknowledge held at 0 during the APB reset
     - ``tree_clk_stop``
     - 190 of 480, every other case 0
   * - one more ``clk`` flop on the tree acknowledge, which widens the window by a ``clk`` cycle
     - ``pclk_stop``
     - 2 of 480, trees 31.496 and 31.757 ns after P, just past the window
   * - two more ``pclk`` flops on the tree request
     - ``pclk_stop``
     - 323 of 480, 62 of them with a tree that shows later than 4 ``pclk`` cycles
   * - ECO B, the saturation clear gated by the APB reset pin
     - ``apb_completing``
     - 20 of 200, every clear that the master lets go
   * - ECO B, the clear request never dropped
     - ``apb_completing``
     - 20 of 200, no new saturation sets SATURATION after a held clear
   * - ECO C, the table request not gated by the APB reset
     - ``apb_completing``
     - 40 of 200, the tile after every COMMIT and ROUNDING write that the master lets go
   * - ECO C, ROUNDING without its reset
     - ``apb_completing``
     - 103 of 200, CONTROL reads 0x00000000

The third mutation also failed 1 of 40 trials of ``ratio`` at ``clk`` 100 ns with the bench of ``80198e3``. That
failure came from the 4-cycle ``presetn``, which ``ratio`` no longer applies at that clock.

A typical failure of the first: "rst_n falls 9.348 ns after the commit's edge W for 30 clk cycles, tile 3: STATUS
reads 00000000 while the core is still in reset, expected COMMIT_BUSY 1 and CORE_BUSY 0; tile 3 after the core reset
uses the reset table, expected the committed table". Of the second, trees that finish from C1 - 10 to C1 show
0x000107FD where the interface gives 0. Of the one-flop clear, each tree that finishes at C1 shows 0x000107FD. Of the
third, TREE_CYCLES reads 0x000107FD four ``pclk`` cycles after the APB reset with ``clk`` stopped, where it must read
0.

A clear that acts one ``clk`` edge later (the synchronized APB reset through one more flop before it clears the
request) keeps every tree that finishes at C2 from showing. The interface allows either outcome at C2, so the bench
of ``7bee467`` passes it in all 1,400 trials of ``tree_apb_reset``, while that of ``48b6246`` failed it in 48, because
it asked a tree with its request at C3 to show. Trees that finish from C3 on still show in it, as the row asks.

Counts on the five revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make resets`` with the bench of ``7bee467`` and the make include of ``6a18e88`` on the base and on copies of the
four other revisions patched as ``eco/eco.mk`` patches them. Every case has the same count on all five, as with the
bench of ``48b6246``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14

   * - Case
     - Trials
     - Failed
   * - ``together``
     - 4,000
     - 0
   * - ``core_first``
     - 3,000
     - 0
   * - ``apb_first``
     - 4,000
     - 0
   * - ``tree_cycles``
     - 800
     - 0
   * - ``commit_core_reset``
     - 600
     - 0
   * - ``tree_apb_reset``
     - 1,400
     - 0
   * - ``tree_clk_stop``
     - 480
     - 0
   * - ``traffic``
     - 300
     - 0
   * - ``pclk_stop``
     - 480
     - 0
   * - ``ratio``
     - 40
     - 0
   * - ``apb_completing``
     - 200
     - 0
   * - ``misses.txt`` (outside the rule)
     - 100
     - 3

The whole list of 15,300 trials took 38 to 39 s on each revision at four jobs on seven cores, one revision at a
time (61 to 67 s with the bench of ``48b6246``, two revisions side by side on four cores each).

Trees of ``tree_apb_reset`` by the edge at which they finish, the same on all five revisions (1,200 trials at the
block's clocks and 100 each at ``clk`` 100 ns and 20 ns):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Finishing edge
     - Trees
     - Shown
     - Rule
   * - C1 - 70 to C1 - 15
     - 350
     - 0
     - never shows
   * - C1 - 14 to C1 - 1
     - 714
     - 0
     - never shows
   * - C1
     - 48
     - 0
     - never shows
   * - C2
     - 48
     - 48
     - either
   * - C3
     - 48
     - 48
     - shows
   * - C1 + 3 to C1 + 6
     - 192
     - 192
     - shows

Each of C1, C2 and C3 has 42 trees at the block's clocks and 3 at each slower ``clk``. A tree that finishes at C2
shows because its request rises at C3, one edge after the synchronized APB reset last clears it.

Seen and not seen
~~~~~~~~~~~~~~~~~

No word from two trees was seen in 480 trials of ``pclk_stop``. The simulation has no delays, so all bits of the
held word change at one ``clk`` edge and are taken at one ``pclk`` edge, and such a word cannot arise in it. A tree
that finishes at C2 always showed and one at C1 never did, so the outcome of the edge where the interface allows
either was seen only one way. In the case of ``pclk`` stopped before U + 3, three trees that finished within three
``pclk`` cycles of the restart showed; the interface says that TREE_CYCLES next changes with the first tree at least
three cycles after the restart, which the bench reads as allowing either.

Not checked: the disparity words of a tile cut by a core reset (only that none follows the minimum length), CORE_BUSY
while a tile streams, the saturation clear's timing under a reset, ratios between ``clk`` and ``pclk`` other than
the four listed, resets with a clock stopped other than the APB reset of ``tree_clk_stop``, the closing window at
other clock ratios (``pclk_stop`` runs at the block's clocks only), scan mode, and four states.
