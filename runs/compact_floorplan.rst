Compact floorplan
=================

The compact derivative (``tree_aggregator_compact``) is ECO C's function laid out by the base's flow in at most
45,100 um2. The outline stage took the largest outline on the grid within the cap, 335.664 x 134.190 um (45,042.8
um2, 2.501:1), 55.7% at the start. The specification's floorplan section, subsection Compact derivative, derives the
bands and channel widths. Two floorplans were tried at placement and a trial global route, from the derivative's own
synthesis (44,032 cells, the same netlist as ECO C's synthesis).

Candidates
----------

A keeps the base's columns, with the union-find file on top of the two edge lists, and gives channel 0 the most width
so that the tree builder can sit beside the 114.4 um stack. B stands the union-find file alone against the core's
west edge with its pins east, so that channel 0 lies between it and the edge lists and both memories of the tree
builder face it. Timing is the placed design at SS in functional mode with scan flops, clock gates, OCV and
uncertainty in, and ideal clocks. Congestion is from a trial global route of the placed design.

Each floorplan was placed twice. The first trials ran at 7 threads with the base's spare rule (6 ``pclk`` flops). The
second runs, with the final spare set and 8 threads, are the layout kept for B and a new run of A
(``FLOW_VARIANT=compact_a`` with A's columns and weights in ``FLOORPLAN_COLUMNS`` and ``FLOORPLAN_CHANNEL_WEIGHTS``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - A, column 1 stacked
     - B, union-find file at the west edge
   * - Channels west to east (um)
     - 32.8, 17.9, 26.8, 21.9, 26.8
     - 26.0, 18.0, 26.0, 21.0, 27.0
   * - Band over column 1
     - 15.5 um
     - 44.7 um over the edge lists, 101.9 um over the union-find file
   * - Placed utilization (cells, taps, macros), second run
     - 56.4%
     - 56.2%
   * - Worst setup slack, placed, SS: first trial, second run
     - +47.4 ps, +60.6 ps
     - +81.9 ps, +61.7 ps
   * - Trial route overflow: first trial, second run
     - 16 and 15 tracks on as many gcell edges
     - 1 and 4 tracks
   * - Tightest gcells, second run
     - 84%, (288.4, 83.2) um
     - 81%, (288.4, 77.5) um
   * - Bins of 2.16 um over 80% of their tracks (congestion map), second run
     - 19, hottest 94% at (295.9, 75.6) um
     - 6, hottest 86% at (289.4, 84.2) um
   * - Wire length, trial route, second run
     - 475,438 um
     - 465,065 um

The 34 ps of placed slack that B gained in the first trials did not repeat: in the second runs both floorplans place
within 1.1 ps of each other. A's worst placed path runs through a downward lane's share product, and B's from the
luma input's beat step to its weight stage, at +61.7 ps. The difference lies in routing. In both, the tightest gcells lie at the north-east corner of
``u_downward_cost``, where the pin edge that faces channel 4 meets the band and the downward lanes turn north, and B
changes only the west end. In A the tree builder filled the band over the stack and the raw cost columns and spread
into channel 0 on both sides of the luma input, and A's congestion map has more hot bins over the upward
accumulator's pin edge (131.8, 84.2 um) and the upward result channel. B puts the tree builder in channel 0 above the
union-find file and in the band over the edge lists, next to both memories, with fewer overflowing edges, a third as
many hot bins and 2% less wire, so B was kept.

The congestion maps (``scripts/congestion_map.tcl`` routes a placed DEF with the flow's layer settings and writes the
guides; ``scripts/congestion_map.py`` draws each 2.16 um bin's larger share of horizontal or vertical tracks that
the guides use, white at 0, yellow at 50% and red at 100%, macros outlined) of A and B, second runs:

.. image:: compact_congestion_a.png

.. image:: compact_congestion_b.png

The placed layouts of A and B, second runs, at 3.2 pixels a micron:

.. image:: compact_candidate_a_placed.png

.. image:: compact_candidate_b_placed.png

Layout kept
-----------

B with the eight ``pclk`` spare flops, built by ``make compact`` (8 threads), placed at +61.7 ps (56.2%, 48,038
cells, the second run above). After the tree and repair the
global route ended with 6 tracks on 6 gcell edges and no edge short of tracks (the base: 1 on 1), tightest 80% at the
south end of ``u_upward_result_1`` (the base: 93% there). Detailed routing ended with 0 violations. The tree ran at
setup +7.9 ps, the global route at +48.1 ps, hold +10.4 ps at FF.

Tracks used across each channel at mid-height (y = 42 um) of the routed layout, as a share of the layer's tracks over
the channel's width:

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - M3
     - M5
     - M7
   * - 0
     - 25.8 um
     - 25%
     - 20%
     - 5%
   * - 1
     - 17.8 um
     - 8%
     - 8%
     - 3%
   * - 2
     - 25.8 um
     - 28%
     - 31%
     - 19%
   * - 3
     - 21.2 um
     - 17%
     - 23%
     - 17%
   * - 4
     - 26.9 um
     - 22%
     - 25%
     - 16%

Where the tree builder sits, from ``scripts/unit_density.py`` on the routed DEFs (cell area by floorplan region,
density in the 5 x 5 um bins where it has the most area):

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Compact
   * - Cells, area
     - 9,343, 1,377.8 um2
     - 9,929, 1,421.2 um2
   * - Density in its bins
     - 31.8%
     - 31.8%
   * - Beside the west stack
     - 11.5%
     - 31.8%
   * - Band over the west stack
     - 10.3%
     - 13.1%
   * - Band over the other columns
     - 77.8%
     - 55.1%

The base's tree builder sits mostly in the band over the raw cost and tree order columns, not over its stack. The
derivative moves a third of it beside its memories. The pictures of both routed layouts are at the same scale
(3.2 pixels a micron).

.. image:: layout_base_routed_same_scale.png

.. image:: layout_compact_routed.png

Sign-off
--------

The first whole sign-off of this layout (``signoff run signoff/tree_aggregator_compact.toml``, 8 jobs) passed every
check but the record, which had no row yet. The run with ``--record`` (commit abf6350) wrote the row and passed, with
the bad-outline fault of the floorplan check in as well:

::

  PASS  slack        45 of 45 items passed
  PASS  ir           2 of 2 items passed        drop/VDD 1.7547 % (at most 3), drop/VSS 1.6276 %
  PASS  mutants                                 28 of 30 caught, control 19 of 20
  PASS  faults       2 of 2 items passed
  figures: bench_pixel_cycles=12 bench_tile_latency_cycles=1047 bench_tile_latency_spread=0 die_area_um2=45043
           power_mw=85.075 setup_slack_ns=0.061097 hold_slack_ns=0.009178
  SIGNOFF PASS tree_aggregator_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The IR drop came out at 1.75%, under the 2.3% that scaling the base's 1.78% by its feed points suggested. The
worst point is on the union-find file at the west edge. Why the scaling overestimates was not studied.

The own checks of the derivative (``make own-checks-compact``) passed in 335 s: the scan shift through all 8 chains
(9,344 flops), the four-state reset check, SLVT 3.96%, the floorplan check at its level, clock slew at every tree pin
(64.3 ps worst, at SS on ``u_union_find``'s clock buffer), skew 16.9 ps at SS, and the rounding clone paths below.

The rounding clones' own timing (``make rounding-paths CLOCK_VARIANT=compact``):

::

  rounding setup SS into: 24 paths, worst slack 630.1 ps
  rounding setup SS from: 408 paths, worst slack 150.8 ps, ...product_round_n_clone_product_6/QN to ...g_lane[6].u_lane.product_y[7]
  rounding hold FF into: 24 paths, worst slack 19.5 ps
  rounding hold FF from: 408 paths, worst slack 16.9 ps, ...upward_round_n_clone_product_4/QN to a scan input

The base and its ECOs
---------------------

The flow's new parameters default to the base's settings. The base was rebuilt from the floorplan and ECO A, B and C
from it, with the flow at 8 threads, and their final DEFs equal those of release 1.2 byte for byte:

.. list-table::
   :header-rows: 1

   * - Revision
     - SHA-256 of 6_final.def, before and after
   * - base
     - b812c203c366532192a2c43e58ae546a0c793e192f97872eb6470353288c0bf0
   * - eco_a
     - ff33db489b72773b4b71e825226420eee56137aaaf4d429c3346c65b73cc7660
   * - eco_b
     - e9ac33c5ec02c8488e1d50c3b4378d17c3a9a385ba02717de4530e234fab66bc
   * - eco_c
     - 527743c936662c6208db9cac6a4a579a1198471a74fc767b797f8e0b26ae0be7

No violation was left after routing, so no ECO stage on the routed database was needed. Not run: a third
floorplan, since B met every target at the cap.
