ECO A, function side
====================

ECO A rounds every weighted product of both passes to nearest, floor((s x + 128) / 256), instead of truncating.
This record covers the function side on commit 4e9727f: the patch, the patched copy of the sources with its own
cases, its synthesis, the top-level bench through sign-off, the formal no-clip proofs on the rounded lanes, the
aggregation unit bench and the model's checks. Every process ran on cores 0 and 1. The layout side (the tie-cell
swap on the routed database) has a record of its own.

The patch
---------

``eco/eco_a.patch`` ties the ``round`` input of three instances in the lane modules to 1: ``u_product`` in
``upward_lane``, and ``u_share`` and ``u_product`` in ``downward_lane``. Each pass has eight lanes, so 24 products
change, 8 in the upward pass and 16 in the downward pass. The synthesized netlists confirm the count: in the base
netlist all 24 ``weighted_product`` instances take ``round`` from the tie-low net, and in the ECO A copy's netlist
all 24 take it from the tie-high net.

The patch also gives the reference model a revision rounding bit, ``ROUNDING = 1``, which the case generator takes
as its default, adds a hand-worked test of a four-node tree with rounded products, and makes the aggregation unit
bench's own reference round. The bench needs no change, because ``make eco-a-source`` adds ``+cases=`` with the
copy's case folder to every run of the copy's design description.

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 46 38 16

   * - Command
     - Result
     - Time
   * - ``make eco-a-source eco-a-model``
     - copy built, 25 model tests pass, regenerated cases match
     - 2 s
   * - ``make eco-a-synth SYN_CPUS=0-1 SYN_THREADS=2``
     - netlist ``build/eco/a/syn/tree_aggregator.v``, self-check proved
     - 17 s
   * - ``signoff run /tmp/eco_a_check.toml --only design,bench --out build/eco/a/signoff``
     - design 14 of 14, bench 16 of 16, SIGNOFF PARTIAL
     - 54 s
   * - ``make eco-a-formal``
     - all 14 tasks as expected
     - 4.5 min
   * - ``make eco-a-unit``
     - 48 of 48 runs pass
     - 19 s

The scratch configuration ``/tmp/eco_a_check.toml`` held the base configuration's entries with
``design = "build/eco/a/src/design.json"`` and the locked limits. The variant configuration
(``signoff/tree_aggregator.toml -D variant=eco_a``, not yet committed at the time) gave the same result and
figures.

Top-level bench
---------------

All twelve runs pass on the patched RTL with the rounded cases. The figures are those of the base::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 53 s
   figures: bench_pixel_cycles=12 bench_tile_latency_cycles=1047 bench_tile_latency_spread=0 bench_tree_cycles=2558

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (sign-off, c358bd6)
     - ECO A copy
   * - Cycles per pixel
     - 12
     - 12
   * - Tile latency (cycles)
     - 1,047
     - 1,047
   * - Latency spread
     - 0
     - 0
   * - Tree builder worst case
     - 2,558
     - 2,558

The bench was seen to fail on a bad input. The workload run of the same bench binary on the patched RTL with the
base's truncated cases (``+cases=tests/cases``) fails in all eight tiles::

   first failure: ERROR at 7939.833 ns, clk cycle 7076: tile 0 of case sustained (serial 0) pixel 0 at cycle 6821: expected 0929 (disp.hex) got 08a9
   BENCH FAIL (8 errors)

There the rounded margin is 17 where truncation gives 18, at the same disparity 41.

Output against the base
-----------------------

The reference model gives, for the same inputs, these differences between the two revisions. The largest sums are
the largest U and D over all tiles and disparities of each case. No case clips or clamps in either revision.

.. list-table::
   :header-rows: 1

   * - Case
     - Words
     - Words that differ
     - Disparities that differ
     - Largest U, base / ECO A
     - Largest D, base / ECO A
   * - ``sustained``
     - 2,048
     - 1,751
     - 23
     - 23,206 / 23,266
     - 25,588 / 25,654
   * - ``random``
     - 1,024
     - 604
     - 47
     - 861 / 865
     - 980 / 981
   * - ``degenerate``
     - 1,792
     - 367
     - 19
     - 38,338 / 38,450
     - 41,050 / 41,174
   * - ``saturation``
     - 768
     - 236
     - 0
     - 61,545 / 61,555
     - 62,489 / 62,500
   * - ``table_switch``
     - 1,536
     - 1,137
     - 5
     - 33,028 / 33,109
     - 35,486 / 35,577
   * - ``builder_worst``
     - 768
     - 655
     - 8
     - 12,372 / 12,400
     - 18,943 / 18,987
   * - ``short``
     - 512
     - 440
     - 7
     - 13,812 / 13,855
     - 15,824 / 15,873
   * - ``margins``
     - 1,280
     - 349
     - 0
     - 11,881 / 11,913
     - 16,007 / 16,049

In ``sustained``, 1,728 of the 1,751 changed words keep their disparity and move the margin by 1 to 15, four
fifths of them by 5 or less.

Synthesis
---------

The copy is synthesized with the base's recipe and settings. The base netlist in ``build/syn`` came from the same
frozen RTL.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ps)
   * - base
     - 42,656
     - 9,253
     - 22,776.8
     - +3
   * - ECO A copy
     - 42,627
     - 9,253
     - 22,775.6
     - +2

The ECO A netlist is the reference for the equivalence check of the ECO A layout. It is a fresh synthesis and is not
the layout, which keeps the base's cells and swaps the tie cells.

Formal proofs
-------------

Rounding can raise a product by one over truncation, so we ran every task of the base's no-clip proofs again, on the
copy's lanes, with smtbmc and Z3. The wrappers and their assumptions are the base's. Each assumption still has its
paper argument with r = 1: the bound registers replace each product by its operand, which needs only
wp(s, x) <= x, and the ``weighted_product`` proof covers both rounding values. The downward lane's assumption that the
parent's bound less the node's share is at most the node's remainder bound needs the upward pass's product of a node to
equal the downward pass's share of it. Both products round with the same table, so they are equal, as in the base.

::

   pass  weighted_product   prove       PASS    11 s
   pass  weighted_product   strict      FAIL     1 s
   pass  saturating_adder   prove       PASS     0 s
   pass  saturating_adder   limit       FAIL     1 s
   pass  upward_lane        prove       PASS    89 s
   pass  upward_lane        cover       PASS     5 s
   pass  upward_lane        bound       FAIL     0 s
   pass  upward_lane        first_node  FAIL     1 s
   pass  downward_lane      prove       PASS   139 s
   pass  downward_lane      cover       PASS    13 s
   pass  downward_lane      no_root     FAIL     4 s
   pass  downward_lane      first_node  FAIL     1 s
   pass  lane_rounding      rounded     PASS     1 s
   pass  lane_rounding      truncated   FAIL     3 s

No clip can rise on a sum that belongs to a node in the ECO A revision, so saturation cannot occur there either. The
failing variants fail as they must, with these counterexamples on the rounded lanes:

.. list-table::
   :header-rows: 1

   * - Task
     - Counterexample on the ECO A copy
   * - ``weighted_product strict``
     - s = 128, x = 1, round = 1 gives 1, as in the base
   * - ``upward_lane bound``
     - cycle 1: cost 128 + children's sum 65,408 clips, as in the base
   * - ``upward_lane first_node``
     - cycle 1: 57,344 + 12,800 held from before the pass
   * - ``downward_lane no_root``
     - cycle 3: 58,109 + 9,176 from a stale parent cost
   * - ``downward_lane first_node``
     - cycle 1: 64,768 + 832 held from before the pass

The two ``first_node`` tasks still show clips on the values that the lanes hold before a pass's first node, so the
base's limit stands: a clip can rise there after a core reset, and ECO B must take each clip only in its node's
stages.

The new ``lane_rounding`` proof covers, for each of the three products of a lane, a product of 1 from x = 1 and
s = 128, where truncation gives 0. The ``rounded`` task reaches all three covers on the copy. The ``truncated`` task
runs the same covers on the base RTL, where all three stay unreached, which is its expected failure. This shows that
the proofs above ran on rounded products.

Unit bench and model
--------------------

The aggregation unit bench runs inside the copy with the project's own target, so it reads the copy's RTL and cases
and its reference rounds. All 24 runs pass, each from an unknown and from a random start. It was seen to fail on a
bad input: with the copy's lanes set back to truncation, the run ``+test=random +seed=1 +tiles=8`` fails at its first
pixel::

   ERROR at cycle 4138: tile 0 pixel 0: disparity 45 margin 1, expected disparity 23 margin 0

The base unit bench already checked the weighted product alone with ``round`` at 1, for every similarity on 2,048
costs each, but not the passes with rounding.

What was not run
----------------

- Coverage, mutants and the gate-level simulation of the ECO A revision, and every layout check.
- The equivalence check of the ECO A netlist or layout against the patched RTL.
- The exact formula of the weighted product was proved for neither rounding value at the time of this run. It is
  proved since for both on the module, which the patch does not change (``weighted_product exact`` on commit
  ``8ea4760``, ``make formal-exact``, 13 s, in *Formal proof that no saturation clip rises*). It is not part of
  ``make eco-a-formal``.
- The four-state reset check on the copy, and the tree builder unit bench, which has no weighted product.

``make eco-a-source`` and ``make eco-b-source`` remove and rebuild their copy in place, so two runs of the same target
at once can delete each other's files. This happened once on ``eco-b-source``. The copy left behind was then compared
with a fresh one and found complete.
