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
