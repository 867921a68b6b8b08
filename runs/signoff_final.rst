Whole sign-off of the three revisions
=====================================

This record covers the runs that close the base and both ECOs: ``make signoff`` on a clean clone, the fix that its
ECO B run called for, and the release runs.

make signoff on a clean clone
-----------------------------

We cloned the repository at aa8f869 into a fresh folder, with ``build/`` an empty folder under /var/cache, and ran
``make signoff SIGNOFF_ARGS=--record``. make rebuilt the base from synthesis to GDS, the ECO A copy, its synthesis
and its stage on the base's routed database, and the ECO B copy, its synthesis and its stage on ECO A's. It then ran
the sign-off command and the project's own checks on each revision in turn, with eight cores for the command.

.. code-block:: text

   SIGNOFF PASS tree_aggregator-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tree_aggregator-eco_a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed, 174 s
           fail slew/func/SS: 1 pins over; worst eco_b_downward_clipped/B 0.3445 ns (at most 0.32)

The clone has no locked limits beside it, so lock was not applicable there; the runs in the project's own checkout
compare them. The own checks passed on the base and on ECO A: scan shift through all eight chains, the four-state
reset check, SLVT share (3.48%), the floorplan and scan targets, clock-path slew in both modes at SS, TT and FF
(62.3 ps worst at SS), skew (26.2 ps at SS), the hand-off views with their models against flat timing, the formal
proofs (on the base RTL and on the ECO A copy) and the unit benches.

ECO B's stage windows
---------------------

On the final base the ECO B script placed its downward OR logic farther from the downward pass's stage registers
than on the earlier base, and the NAND2xp5 that makes the downward stage window drove that long net with 345 ps of
slew at SS, over the 320 ps limit. We stopped the clone's run there, gave the three window cells NAND2x1 (c9cac64),
built ECO B again on the same ECO A database (the final DEFs of the clone and of the project's own build are equal)
and ran the whole sign-off on it in the project's checkout with ``--record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  frozen       6 of 6 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS tree_aggregator-eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make revision-checks REVISION=eco_b`` then passed all own checks on that layout, among them the scan shift through
the lengthened chains (chain 7 now 596 flops) and the saturation status unit bench.

Figures
-------

=================================  ===============  ===============  ===============
Figure                             Base             ECO A            ECO B
=================================  ===============  ===============  ===============
Setup slack, func SS               +50.8 ps         +50.8 ps         +50.8 ps
Hold slack, FF (both modes)        +9.8 ps          +9.8 ps          +10.0 ps
Setup slack, shift SS              +649.9 ps        +649.9 ps        +647.5 ps
Synthesized cells                  42,643           42,614           42,738
Placed cells                       46,913           46,913           46,998
Utilization of the core            47.8%            47.8%            47.8%
Power, sustained workload, TT      85.1 mW          85.1 mW          84.9 mW
IR drop at the M8 crossings        1.78%            1.78%            1.78%
Lines and branches covered         99.9%, 99.4%     99.9%, 99.4%     99.9%, 99.4%
Mutants caught, all and control    90%, 95%         90%, 95%         93.3%, 95%
Added, removed, resized, moved                      29, 29, 0, 0     85, 0, 3, 2
ECO instances (limit 600)                           29               90
Clock skew at registers, SS        27.6 ps          27.6 ps          27.6 ps
Router and DRC violations          0, 0             0, 0             0, 0
=================================  ===============  ===============  ===============

ECO B's mutant figure counts its port-level saturation bench (``[[extra_bench]]``). The design's own bench alone
catches 83.3%, and that is the figure that binds at a release.

Release runs
------------

With every revision at SIGNOFF PASS and its figures recorded, we ran ``signoff run signoff/tree_aggregator.toml -D
variant=REVISION --release`` on each, in the project's checkout at ea5abfc (fourteen cores, 11 to 12 minutes each),
on the layouts above:

.. code-block:: text

   SIGNOFF PASS tree_aggregator-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tree_aggregator-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 710 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL tree_aggregator-eco_b (not signed off): 29 passed; failed: mutants

Lock and record passed in all three. At a release the mutants check counts the design's own bench alone. No legal
input can set ECO B's saturation bit, so three mutants of its set and clear logic cannot be seen at the ports by that
bench, and the port-level fault bench that catches them does not count there. ECO B is therefore not released; the
miss stands in ``signoff/pending``. Base and ECO A are released as 1.0 at ea5abfc.

make signoff on a clean clone of 6ed5aac
----------------------------------------

ECO B's first clone run had stopped at its stage windows, so its whole sign-off had come only from the project's
checkout. We cloned the repository again at 6ed5aac into a fresh folder, with an empty ``build/`` and an empty HOME,
and ran ``make signoff`` with eight cores for the flow and the command. It rebuilt the base from synthesis, then ECO
A and ECO B on their routed databases, and took 92 minutes in all. The final DEFs of all three revisions have the
same checksums as those in the project's own build, so the figures above still hold::

   SIGNOFF PASS tree_aggregator-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tree_aggregator-eco_a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tree_aggregator-eco_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: every revision passed the sign-off command and the project's own checks

Its report figures agree with the table: setup +50.8 ps at SS on every revision, hold +9.8 ps at FF (ECO B +10.0),
ECO B's electrical check 13 of 13, 90 ECO instances and 93.3% of mutants with the fault bench. The own checks passed
on each revision, among them the clock-path slew at SS (62.3 ps worst on every revision, limit 70) and the saturation
status unit bench on ECO B. Lock was not applicable in the clone, which has no locked limits beside it. No release
run was made at 6ed5aac, so release 1.0 still names ea5abfc and ECO B stays outside it.

Release 1.1 at ab501e1
----------------------

ECO B's own bench now sets SATURATION through a read fault of the accumulator memory's model (*ECO B release
bench*), the ECOs' frozen tables keep ``placement`` and the power grid has its own check (*Frozen placement and power
grid of the ECOs*). We cloned the repository at ab501e1 into a fresh folder beside the project's checkout, so that
the lock compares the locked limits, with an empty ``build/`` and an empty HOME, and ran ``make signoff
SIGNOFF_ARGS=--release``. It rebuilt the base from synthesis and both ECOs on their routed databases, then ran a
release run of each revision, one at a time with eight cores, each into its own folder
(``build/signoff/tree_aggregator-REVISION``), and the own checks of all three revisions beside them on the other
seven cores. The final DEFs have the same checksums as those of the project's build and of 9122a60.

.. code-block:: text

   SIGNOFF PASS tree_aggregator-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tree_aggregator-eco_a: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS tree_aggregator-eco_b: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: own checks of eco_b passed after 1213 s
   signoff: own checks of base passed after 1394 s
   signoff: own checks of eco_a passed after 1750 s
   signoff: sign-off sessions and own checks took 6039 s
   signoff: every revision passed the sign-off command and the project's own checks

Lock, record, frozen (ECO A: ``placement: frozen.except allows 29 changes``; ECO B: 2 changes and 15 clock-tree
sinks) and faults (the moved strap on both ECOs, and on ECO B a fault plusarg that names no memory, caught by the
apb run) passed. The figures equal those above: setup +50.8 ps at SS, hold +9.8 ps at FF (ECO B +10.0), IR drop
1.78%, clock slew 62.3 ps at SS. ECO B's mutants now count the design's own bench alone: 28 of 30 (93.3%, bar 85%) and 19 of 20 in control logic (95%), with survivors 0, 20 and 94 of the base's RTL. The grid
check passed on both ECOs in the own checks.

Run time
--------

The sign-off sessions stay one at a time, as the machine's memory and the command's own threads ask. Before this
change the own checks of each revision ran after its session, one step after another, and the hand-off views alone
took 32 minutes a revision. They now run for all three revisions at once on CPUs 0 to 6, in seven shared job
slots, while the sessions run on CPUs 7 to 14, so the own checks finish inside the first two sessions. Every tool
keeps its thread count, and ECO A's views (Liberty, SPEF, LEF, SDC and every report) and clock reports from the
parallel run were byte-identical to those of a serial run on the same layout. The whole ``make signoff`` took
105 minutes, of which 5 for synthesis and layout, and three release sessions of 33 to 34 minutes each,
where the mutants check alone takes 34 minutes on eight cores. The sessions themselves are the floor of the run time
now. The clean-clone run of 6ed5aac (92 minutes, above) did not yet hold the views, which ran afterwards
for each revision; in series they would have added about 32 minutes a revision.

Short excerpts of the three release runs are in ``runs/release_1_1/``. With nothing left on the pending list and all
three revisions at SIGNOFF PASS in release runs on the same commit, release 1.1 names ab501e1 and holds the base,
ECO A and ECO B. ``make ci`` passed on a clean clone of ca61dd9 (ab501e1 with the runs table) with an empty HOME,
12 steps in 15 minutes on seven cores beside the release run.

Release 1.2 at e8f1573
----------------------

Release 1.2 adds the base's spare cells (*Spare cells in the base*), ECO C as a change of wiring on ECO B's routed
database (*ECO C layout*, *ECO C tests*) and hand-off views timed as sign-off times them (*Hand-off views of the
base*, sections Sign-off's extraction and Corrected timing models). Before the release, ``--only`` runs with
``--record`` wrote the four revisions' figures into ``runs/signoff.csv``. We cloned the repository at e8f1573 into a
fresh folder beside the project's checkout, so that the lock compares, with an empty ``build/`` and a fresh HOME,
and ran ``make signoff SIGNOFF_ARGS=--release``. It rebuilt the base from synthesis with its spare cells and the
three ECOs on their routed databases in 11 minutes, then ran a release run of each revision, one at a time with
eight cores, each into its own folder (``build/signoff/tree_aggregator-REVISION``), the own checks of all four
revisions beside them on the other seven cores, and each revision's hand-off views once its session had ended. The
final DEFs have the same checksums as those of the project's build.

.. code-block:: text

   signoff: own checks of eco_c passed after 655 s
   signoff: own checks of eco_b passed after 658 s
   signoff: own checks of base passed after 787 s
   signoff: own checks of eco_a passed after 1066 s
   SIGNOFF PASS tree_aggregator-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: sign-off of base took 2088 s
   SIGNOFF PASS tree_aggregator-eco_a: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_a took 2089 s
   signoff: views of base passed after 2784 s
   SIGNOFF PASS tree_aggregator-eco_b: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_b took 2433 s
   signoff: views of eco_a passed after 2793 s
   SIGNOFF PASS tree_aggregator-eco_c: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_c took 2705 s
   signoff: views of eco_b passed after 2952 s
   signoff: views of eco_c passed after 2994 s
   signoff: sign-off sessions and own checks took 12309 s
   signoff: every revision passed the sign-off command and the project's own checks

The figures equal those of the record runs: setup +56.3 ps at SS on the base and ECO A, +56.2 ps on ECO B and
+56.0 ps on ECO C, hold +9.6 to +9.7 ps at FF, IR drop 1.78%. ECO C's frozen check held ports, pins, pin order,
outline, clock tree, placement and base layers with no exception, its faults (the moved strap, and the fault plusarg
that names no memory) were caught, and its equivalence with the patched RTL, the gate-level bench on the
synthesized and final netlists and the mutants (28 of 30, 19 of 20 in control logic, by the design's own bench)
passed. The own checks passed on all four revisions, among them the scan shift through all eight chains with the
spare flops, the grid check of each ECO and ECO C's mask layers (M1 to M7, V1 to V6). The views' flat netlist and
SPEF read 0.00 ps from sign-off at every port, and the corrected models read at most 0.18 ps from it (SS) in every revision, never better at hold. The whole ``make signoff`` took 205 minutes, 11 for synthesis and layout, four sessions of 35 to 45 minutes and the views of each revision, 46 to 50 minutes each, after its session.

Short excerpts of the four release runs are in ``runs/release_1_2/``. ``make ci`` passed on a clean clone of
64c1569 (e8f1573 with the spare cells' record) with a fresh HOME, 12 steps, beside the release run.


Release 1.3 at 7386097
----------------------

Release 1.3 adds the compact derivative, ``tree_aggregator_compact`` (*Compact floorplan*), to the four revisions of
release 1.2, and moves the configuration's modes, scan, crossings and macro models into a common file that the base
and the derivative both include. Before the release the derivative's whole run with ``--record`` wrote its figures
into ``runs/signoff.csv`` (abf6350). We cloned the repository at 7386097 into a fresh folder beside the project's
checkout, with an empty ``build/`` and a fresh HOME, and ran ``make signoff SIGNOFF_ARGS=--release``. It made ECO C's
patched copy, then built the compact derivative from its synthesis to GDS on CPUs 0 to 6 beside the base and its ECO
chain on CPUs 7 to 14, in 331 s for both. The release runs followed one at a time with eight cores, the own checks of
all five beside them, and each level's hand-off views once its session had ended.

.. code-block:: text

   signoff: builds took 331 s
   signoff: own checks of compact passed after 553 s
   signoff: own checks of eco_c passed after 712 s
   signoff: own checks of eco_b passed after 716 s
   signoff: own checks of base passed after 992 s
   signoff: own checks of eco_a passed after 1124 s
   SIGNOFF PASS tree_aggregator-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: sign-off of base took 2257 s
   SIGNOFF PASS tree_aggregator-eco_a: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_a took 1924 s
   signoff: views of base passed after 2564 s
   SIGNOFF PASS tree_aggregator-eco_b: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_b took 2232 s
   signoff: views of eco_a passed after 2541 s
   SIGNOFF PASS tree_aggregator-eco_c: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_c took 2291 s
   signoff: views of eco_b passed after 2480 s
   SIGNOFF PASS tree_aggregator_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: sign-off of compact took 2379 s
   signoff: views of eco_c passed after 2729 s
   signoff: views of compact passed after 2617 s
   signoff: sign-off sessions and own checks took 13700 s
   signoff: every revision passed the sign-off command and the project's own checks

The whole run took 14,031 s (3 h 54 min). The views compared with each release run at every port:

.. list-table::
   :header-rows: 1

   * - Level
     - Flat views against sign-off
     - Timing models against sign-off (SS, TT, FF)
   * - base, ECO A, ECO B, ECO C
     - +0.00 ps
     - +0.18, +0.07, -0.06 ps
   * - compact
     - +0.00 ps
     - -0.34, -0.09, -0.06 ps

Each check passed with every port within the 1 ps margin and none better than sign-off at hold. The
final DEFs of the clean build have the same MD5 sums as the project's build: base da8ee146, ECO A adc5a2c3, ECO B
97e46c0b, ECO C 798340dd (all four as in release 1.2) and compact d99eb1df. The excerpts are in
``runs/release_1_3/``.

Release 1.4, first run
----------------------

Release 1.4 gates every macro clock pin of the compact derivative by its access (*Power recovery of the compact
derivative*) and leaves the base and its three ECOs as released. Before the release the derivative's sign-off checks
with ``--record`` wrote its new figures into ``runs/signoff.csv`` (e75f7cb, on the layout of 3641528). We cloned the
repository at d750390 into a fresh folder beside the project's checkout, with an empty ``build/`` and a fresh HOME,
and ran ``make signoff SIGNOFF_ARGS=--release``. It made ECO C's and the derivative's patched copies, then built the
derivative from its synthesis to GDS on CPUs 0 to 6 beside the base and its ECO chain on CPUs 7 to 14, in 358 s for
both. The release runs followed one at a time with eight cores, the own checks of all five beside them, and each
level's hand-off views once its session had ended. ``make ci`` ran on a clean clone of 715d9da beside it with a fresh
HOME and passed its 16 steps in 1,760 s.

.. code-block:: text

   signoff: builds took 358 s
   signoff: own checks of eco_b passed after 824 s
   signoff: own checks of base passed after 938 s
   signoff: own checks of eco_c passed after 971 s
   signoff: own checks of compact passed after 1187 s
   signoff: own checks of eco_a passed after 1281 s
   SIGNOFF PASS tree_aggregator-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: sign-off of base took 2202 s
   SIGNOFF PASS tree_aggregator-eco_a: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_a took 2163 s
   signoff: views of base passed after 2948 s
   SIGNOFF PASS tree_aggregator-eco_b: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_b took 2736 s
   signoff: views of eco_a passed after 3168 s
   SIGNOFF PASS tree_aggregator-eco_c: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_c took 2736 s
   signoff: views of eco_b passed after 3051 s
   SIGNOFF PASS tree_aggregator_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: sign-off of compact took 2606 s
   signoff: views of compact FAILED after 248 s
   signoff: views of eco_c passed after 2931 s
   signoff: sign-off sessions and own checks took 12768 s
   signoff: failed: compact:views

The sign-off sessions and own checks took 12,768 s after the builds, and ``make signoff`` failed at the end on the
compact derivative's views. Every release run passed: base 29 checks, ECO A, B and C 31 each, and the derivative 30,
at 65.1 mW, setup +62.4 ps at SS, hold +9.7 ps at FF and 0.94% of IR drop, with its record within 2% of
``runs/signoff.csv``. Every own check passed on all five, the derivative's gate checks, gate cover runs and
equivalence proofs among them. The views of the base and the three ECOs compared with their release runs at every
port:

.. list-table::
   :header-rows: 1

   * - Level
     - Flat views against sign-off
     - Timing models against sign-off (SS, TT, FF)
   * - base, ECO A, ECO B, ECO C
     - +0.00 ps
     - +0.18, +0.07, -0.06 ps
   * - compact
     - not compared
     - the SS model stopped at its correction: ``cost_data[35]`` setup -3.04 ps, ``cost_data[36]`` hold +3.41 ps and
       setup -3.96 ps, against the 3 ps bound

The layout tool's SS model of the gated layout misses the flat timing of two cost inputs by up to 3.96 ps. The
bound of 3 ps is the views' own, set for the wire between a pin and its first loads, which a Liberty cell cannot hold
and which cost about 2 ps on the long input nets of the earlier layouts. In the gated layout the first cells of the
two inputs, ``input96`` and the hold buffer ``hold7267``, stand at x = 65.1 um, about 90 um of wire from their pins
on the west edge, where release 1.3 placed them at about 32 um. The layout was not changed and the release was not run
again, so release 1.4 is not complete.

As a diagnostic only, ``make views REVISION=compact VIEWS_MODEL_CORRECTION_PS=5`` ran afterwards in the release's
clone on the same build, in 2,461 s. With that bound the models were corrected and compared with the release run at
every port: flat views +0.00 ps, models -0.30, -0.18 and -0.15 ps at SS, TT and FF, none better at hold. The bound of
the project's views stays at 3 ps.

The final DEFs of the clean build have the same MD5 sums as the project's build: base da8ee146, ECO A adc5a2c3, ECO B
97e46c0b, ECO C 798340dd (all four as in releases 1.2 and 1.3) and compact 5c3b14f0. The first run's excerpts are in
the history of ``runs/release_1_4/`` (commits f8f5e69 and e85217c), and its ``make signoff`` summary in
``runs/release_1_4/first_run_make_signoff.txt``.

Release 1.4
-----------

The compact layout then gained one stage (0602c93): before resizing, each input port's buffer is moved onto its pin,
so that the hand-off model's pin wires stay short (layout g4 in the power recovery record; specification section
Floorplan, compact derivative). On g4 every input's first cell lies within 36 um of its pin, and the largest
correction of a model at a port fell to 1.29 ps at SS. Sign-off's checks with ``--record`` wrote g4's figures into
``runs/signoff.csv`` (6e63617). We cloned the repository at 6e63617 into a fresh folder, with an empty ``build/``
and a fresh HOME, and ran ``make signoff SIGNOFF_ARGS=--release`` as before. ``make ci`` ran on a clean clone of
c5be4d6 (the same sources, with later records) on CPUs 0 to 6 beside it, with a fresh HOME, and passed its 16 steps
in 1,768 s.

.. code-block:: text

   signoff: builds took 326 s
   signoff: own checks of eco_b passed after 647 s
   signoff: own checks of eco_c passed after 768 s
   signoff: own checks of base passed after 832 s
   signoff: own checks of compact passed after 1102 s
   signoff: own checks of eco_a passed after 1172 s
   SIGNOFF PASS tree_aggregator-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: sign-off of base took 2305 s
   SIGNOFF PASS tree_aggregator-eco_a: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_a took 2300 s
   signoff: views of base passed after 3005 s
   SIGNOFF PASS tree_aggregator-eco_b: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_b took 2489 s
   signoff: views of eco_a passed after 2971 s
   SIGNOFF PASS tree_aggregator-eco_c: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_c took 2953 s
   signoff: views of eco_b passed after 3258 s
   SIGNOFF PASS tree_aggregator_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: sign-off of compact took 2612 s
   signoff: views of eco_c passed after 2953 s
   signoff: views of compact passed after 2677 s
   signoff: sign-off sessions and own checks took 15336 s
   signoff: every revision passed the sign-off command and the project's own checks

The builds took 326 s and the sign-off sessions and own checks 15,336 s after them; ``make signoff`` ended with every
level passed. Every release run passed: base 29 checks, ECO A, B and C 31 each, and the compact derivative 30, at
64.745 mW, setup +49.7 ps at SS, hold +8.5 ps at FF, 0.94% of IR drop on VDD and 0.87% on VSS, coverage 99.9% and
99.4%, mutants 93.3% and 95%, with its record within 2% of ``runs/signoff.csv``. Every own check passed on all five.
The views of every level compared with its release run at every port:

.. list-table::
   :header-rows: 1

   * - Level
     - Flat views against sign-off
     - Timing models against sign-off (SS, TT, FF)
   * - base, ECO A, ECO B, ECO C
     - +0.00 ps
     - +0.18, +0.07, -0.06 ps
   * - compact
     - +0.00 ps
     - -0.18, -0.12, -0.09 ps (``rst_n`` setup), none better at hold; largest correction of a port's arcs 1.22 ps
       at SS (``disp_data[12]``)

The final DEFs of the clean build have the same MD5 sums as the project's build: base da8ee146, ECO A adc5a2c3, ECO B
97e46c0b and ECO C 798340dd, as in releases 1.2 and 1.3 and the first run, so the port buffer stage leaves them
alone, and compact 8c7465c1 (g4). The excerpts are in ``runs/release_1_4/``.

Release 1.5
-----------

Release 1.5 carries the reset crossing mend into all five levels (*Reset crossings*). The base was laid out again
from its new RTL, ECO A, B and C ran unchanged as scripts on its routed database, and the compact derivative was laid
out from its own synthesis. We cloned the repository at d9c4194 into a fresh folder, with an empty ``build/`` and a
fresh HOME, and ran ``make signoff SIGNOFF_ARGS=--release``.

.. code-block:: text

   signoff: builds took 303 s
   signoff: own checks of eco_b passed after 636 s
   signoff: own checks of eco_c passed after 667 s
   signoff: own checks of base passed after 834 s
   signoff: own checks of compact passed after 1078 s
   signoff: own checks of eco_a passed after 1134 s
   SIGNOFF FAIL tree_aggregator-base (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: sign-off of base took 2190 s
   SIGNOFF FAIL tree_aggregator-eco_a (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_a took 2412 s
   signoff: views of base passed after 3706 s
   SIGNOFF PASS tree_aggregator-eco_b: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_b took 2629 s
   signoff: views of eco_a passed after 3355 s
   SIGNOFF PASS tree_aggregator-eco_c: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_c took 2800 s
   signoff: views of eco_b passed after 3115 s
   SIGNOFF PASS tree_aggregator_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: sign-off of compact took 2591 s
   signoff: views of eco_c passed after 2968 s
   signoff: views of compact passed after 3088 s
   signoff: sign-off sessions and own checks took 15710 s
   signoff: failed: base:signoff eco_a:signoff

The base and ECO A failed sign-off's record check alone, because ``runs/signoff.csv`` still held release 1.4's
figures, which the new layouts moved:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 1187, recorded as 1179 (within 0.02)
   FAIL  record       19 of 20 items passed, 0 s
           fail eco_instances: 24, recorded as 29 (within 0.58)

Sign-off's checks with ``--record`` wrote each level's figures into ``runs/signoff.csv`` from the project's build,
whose final DEFs have the same MD5 sums as the clean clone's, while the run went on, and each commit of the record
(69573c4 to b971027, records only) was pulled into the clone while the run went on, so ECO B, ECO C and the compact
derivative met the renewed record (ECO B with release 1.4's 89 ECO instances still recorded against its 88, within
the record's 2%). Once the compact derivative's session had ended, the base's release run was run again alone in the
same clone, on the same CPUs, with the same command that ``make signoff`` gives it, and then ECO A's, and both
passed:

.. code-block:: text

   SIGNOFF PASS tree_aggregator-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rerun: sign-off of base took 2231 s
   SIGNOFF PASS tree_aggregator-eco_a: 31 passed; not applicable: antenna, rebuilt, levels
   rerun: sign-off of eco_a took 2428 s

So every level is SIGNOFF PASS at ``--release``: base 29 checks, ECO A, B and C 31 each, and the compact derivative
30.

Every own check passed on all five levels, the reset crossing bench's 11,800 trials among them. The hand-off views of
each level were compared with its first release run at every port:

.. list-table::
   :header-rows: 1

   * - Level
     - Flat views against sign-off
     - Timing models against sign-off
   * - base, ECO A, ECO B
     - +0.00 ps
     - within 0.17 ps (``rst_n`` setup at FF), none better at hold
   * - ECO C
     - +0.00 ps
     - within 0.18 ps (``rst_n`` setup at FF), none better at hold
   * - compact
     - +0.00 ps
     - within 0.26 ps (``rst_n`` setup at SS), none better at hold

The figures are setup +43.3 to +43.5 ps at SS and hold +10.4 ps at FF on the base and its ECOs, and setup +51.4 ps
and hold +9.4 ps on the compact derivative, which draws 65.249 mW at TT in the sustained workload (64.745 mW in
release 1.4) with 0.94% of IR drop. Coverage is 99.9% of lines and 99.4% of branches on every level, and mutants
93.3% of all and 90% of control, the draw having changed with the RTL. The final DEFs have the MD5 sums base
2b5b5d35, ECO A 5cf704e2, ECO B c7fb07f9, ECO C d66bcabf and compact b2074a88, the same as the project's build.
``make ci`` passed on a clean clone of 4727fcc (the same sources, with the renewed record) with a fresh HOME, 17
steps in 1,744 s on CPUs 0 to 6 beside the sign-off run. The excerpts are in ``runs/release_1_5/``.

Release 1.6
-----------

Release 1.6 lays the compact derivative out again with its hold repair limited to the ends that miss the margin
(*Hold repair of the compact derivative*) and runs the reset crossing bench's second round among every level's own
checks (*Reset crossings*, section Second round of the reset crossing bench). The base's and the ECOs' sources and
scripts are unchanged, and the new flow setting applies to the compact derivative alone. We cloned the repository at
671d06b into a fresh folder, with an empty ``build/`` and a fresh HOME, and ran ``make signoff
SIGNOFF_ARGS=--release REVISIONS="compact base eco_a eco_b eco_c"``, which puts the compact derivative's session
first. The builds took 360 s.

.. code-block:: text

   signoff: own checks of eco_b passed after 1206 s
   signoff: own checks of eco_c passed after 1304 s
   signoff: own checks of base passed after 1671 s
   signoff: own checks of eco_a passed after 1765 s
   signoff: own checks of compact passed after 1780 s
   SIGNOFF PASS tree_aggregator_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: sign-off of compact took 2794 s
   SIGNOFF PASS tree_aggregator-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: sign-off of base took 2243 s
   signoff: views of compact passed after 2928 s
   SIGNOFF PASS tree_aggregator-eco_a: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_a took 2033 s
   signoff: views of base passed after 2809 s
   SIGNOFF PASS tree_aggregator-eco_b: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_b took 2264 s
   signoff: views of eco_a passed after 2504 s
   SIGNOFF PASS tree_aggregator-eco_c: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: sign-off of eco_c took 2164 s
   signoff: views of eco_b passed after 2306 s
   signoff: views of eco_c passed after 2300 s
   signoff: sign-off sessions and own checks took 13798 s
   signoff: every revision passed the sign-off command and the project's own checks

So every level is SIGNOFF PASS at ``--release``: base 29 checks, ECO A, B and C 31 each, and the compact derivative
30. The base's and the ECOs' figures equal release 1.5's to the digit, and their hand-off views read +0.00 ps flat
and models within 0.17 ps (ECO C 0.18 ps), none better at hold. The final DEFs have the MD5 sums base 2b5b5d35,
ECO A 5cf704e2, ECO B c7fb07f9, ECO C d66bcabf (release 1.5's) and compact 4f840742, the same as the project's build.

The compact derivative's figures are setup +53.5 ps at SS, hold +8.0 ps at FF, shift setup +654.3 ps, 65.146 mW at TT
in the sustained workload, 0.94% of IR drop and 376,994 um of wire, with coverage and mutants as in release 1.5
(28 of 30 and 18 of 20 killed, the same four survivors). Its own checks give clock slew 52.6 ps and skew 27.8 ps at SS,
SLVT 3.69% of 47,408 cells, the smallest macro lead 68.1 ps at SS (``u_winner_0``), the worst gate enable +204.9 ps
and gate slew 41.1 ps. Its hand-off views, compared with that session at every port (428 checks a corner), read
+0.00 ps flat and the timing models within 0.10 ps (SS 0.08, TT 0.10, FF 0.09), none better at hold. The reset
crossing bench ran 15,300 trials on each level and none failed. ``make ci`` passed on a
clean clone of 671d06b with a fresh HOME, 17 steps in about 41 minutes on CPUs 0 to 6 beside the sign-off run, and
again on a clean clone of 07d506c, which holds the reset crossing bench's last change (trees placed by their
finishing edge). The
excerpts are in ``runs/release_1_6/``.
