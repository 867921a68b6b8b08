Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) in functional mode
unless the record says otherwise. Timing before the clock tree uses ideal clocks and rests on the SRAMs'
typical views with a 10% derate, so every figure here is an estimate until sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 10 10 10 10 8 14

   * - Run (record)
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - First synthesis (synth_first.rst)
     - 9033897
     - synthesis
     - -93.7
     - -2,999
     - -20.3
     - n/a
     - n/a
     - 22,818.6
   * - First placement (layout_first_placement.rst)
     - fb25b29
     - detailed placement
     - +39.4
     - 0
     - not run
     - 0 (trial route)
     - not run
     - core 50,913, 47.2% used
   * - Placement with the outline sized for the taps (layout_first_placement.rst)
     - 8ba4c6d
     - detailed placement
     - +42.9
     - 0
     - not run
     - 0 (trial route)
     - not run
     - core 50,754, 47.3% used
   * - Synthesis after the builder timing fixes (synth_builder_fixes.rst)
     - 90ebfb1
     - synthesis
     - +101.0
     - 0
     - -20.3
     - n/a
     - n/a
     - 22,768.8
   * - First route, shift-mode hold missed (layout_first_route.rst)
     - ed79471
     - GDS
     - +34.3
     - 0
     - -72.8 (shift)
     - 0
     - 0
     - core 50,815, 48% used
   * - Route with the layout SDC fixed (layout_first_route.rst)
     - f1eeade
     - GDS
     - +41.0
     - 0
     - +9.2
     - 0
     - 0
     - core 50,815, 48% used
   * - Route with fed macro clock taps (layout_first_route.rst)
     - d26a118
     - GDS
     - +56.8
     - 0
     - +8.7
     - 0
     - 0
     - core 50,815, 48% used
   * - First whole sign-off, structure and crossings failed (signoff_first.rst)
     - 16ae40c
     - sign-off
     - +56.8
     - 0
     - +8.7
     - 0
     - 0
     - core 50,815, 48% used
   * - Whole sign-off, SIGNOFF PASS (signoff_first.rst)
     - c358bd6
     - sign-off
     - +41.0
     - 0
     - +8.0
     - 0
     - 0
     - core 50,876, 48.1% used
   * - IR drop at the chip's M8 crossings, 1.78% VDD and 1.76% VSS (ir_feed_points.rst)
     - 4383f80
     - sign-off, power and ir only
     - not run
     - not run
     - not run
     - 0
     - not run
     - core 50,876
   * - ECO B on a copy of ECO A's layout, 88 instances, equivalence passed (eco_b_layout.rst)
     - 8183dfe
     - ECO stage, sign-off slack, equiv, rtl, crossings, frozen only
     - +41.0
     - 0
     - +8.1
     - n/a
     - 0 (router)
     - core 50,876
   * - Hand-off views of the base, models within 0.7 ps of flat timing (handoff_views.rst)
     - ceb82e9
     - hand-off views, sign-off parasitics, slack and clocks only
     - +41.0
     - 0
     - +8.0
     - n/a
     - not run
     - n/a
   * - Trial: chains by clock domain, macro clock taps 75 ps ahead (hold_buffers.rst)
     - c358bd6 with two flow scripts changed
     - GDS
     - +45.9
     - 0
     - +10.0
     - 0
     - 0 (router)
     - core 50,876, 47.8% used
   * - Final base from a clean clone, 1,099 hold buffers, SIGNOFF PASS (hold_buffers.rst, signoff_final.rst)
     - aa8f869
     - sign-off
     - +50.8
     - 0
     - +9.8
     - 0
     - 0
     - core 50,876, 47.8% used
   * - DRC of the final base in seven draws, 279 of 555 windows (drc_coverage.rst)
     - aa8f869
     - sign-off, drc only
     - not run
     - not run
     - not run
     - n/a
     - 0
     - core 50,876
   * - ECO A on the final base from a clean clone, 29 instances, SIGNOFF PASS (signoff_final.rst)
     - aa8f869
     - sign-off
     - +50.8
     - 0
     - +9.8
     - 0
     - 0
     - core 50,876, 47.8% used
   * - ECO B from a clean clone, a stage window's slew 345 ps over 320 (signoff_final.rst)
     - aa8f869
     - sign-off, stopped after electrical failed
     - not read
     - not read
     - not read
     - 0
     - not run
     - core 50,876
   * - ECO B with NAND2x1 windows, 90 instances, SIGNOFF PASS (signoff_final.rst)
     - c9cac64
     - sign-off
     - +50.8
     - 0
     - +10.0
     - 0
     - 0
     - core 50,876, 47.8% used
   * - Release runs: base and ECO A PASS, ECO B fails mutants at 83.3% (signoff_final.rst)
     - ea5abfc
     - sign-off, --release
     - +50.8
     - 0
     - +9.8
     - 0
     - 0
     - core 50,876, 47.8% used
   * - Clean clone, make signoff: base, ECO A and ECO B SIGNOFF PASS with every own check (signoff_final.rst)
     - 6ed5aac
     - sign-off
     - +50.8
     - 0
     - +9.8
     - 0
     - 0
     - core 50,876, 47.8% used
   * - Self-contained hand-off SDC of base, ECO A and ECO B, read back within 0.0 ps of the committed SDC (handoff_views.rst)
     - 1aee34f
     - hand-off views, flat timing of the base's views
     - +41.7
     - 0
     - +10.3
     - n/a
     - not run
     - n/a
   * - Hand-off views' gap to sign-off at ``luma_ready``, 321.2 against 328.9 ps at SS, 6.1 to 6.5 ps of it extraction and 1.2 to 1.6 ps the reference register (handoff_views.rst)
     - f8df895, d24032b
     - flat timing of the base's views and sign-off's database at SS and FF, sign-off slack only
     - +41.7 (views' SPEF), +50.8 (sign-off's)
     - 0
     - +10.3 (views' SPEF), +9.8 (sign-off's)
     - n/a
     - not run
     - n/a
   * - Hand-off views of base, ECO A and ECO B on the layouts of 9122a60, models within 0.5 ps of flat timing, SDC read back within 0.0 ps (handoff_views.rst)
     - 9122a60
     - hand-off views, flat timing of the views
     - +41.7
     - 0
     - +10.3
     - n/a
     - not run
     - n/a
   * - ECO frozen checks: placement kept with 29 and 2 named exceptions, power grid check seen to fail on a moved strap (eco_frozen_checks.rst)
     - b31cd99
     - sign-off frozen and faults, own grid check
     - not read
     - n/a
     - not read
     - n/a
     - not run
     - n/a
   * - ECO B release bench: the design's own bench sets SATURATION by a memory read fault, 28 of 30 mutants alone, gatesim 24 of 24 (eco_b_release_bench.rst)
     - 200bb2c
     - bench, gatesim, mutants
     - not read
     - n/a
     - not read
     - n/a
     - not run
     - n/a
   * - Release 1.1, clean clone, make signoff with release runs: base, ECO A and ECO B SIGNOFF PASS with every own check, 105 minutes (signoff_final.rst)
     - ab501e1
     - sign-off, --release
     - +50.8
     - 0
     - +9.8
     - 0
     - 0
     - core 50,876, 47.8% used
   * - Base with 740 spare cells, laid out again from the frozen RTL; ECO A and ECO B again on it (spare_cells.rst)
     - ef8cd0f
     - GDS, global route figures
     - +36.5 (flow, global route)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - design 23,969 after placement
   * - ECO C, rounding inputs driven through a buffer and an inverter from a spare flop (eco_c_layout.rst)
     - e31eba8
     - GDS, sign-off slack and electrical
     - -120.6
     - -5,084
     - +9.0
     - n/a
     - 0 (router)
     - no cell changed
   * - ECO C, a spare flop for each cluster of four rounding inputs (eco_c_layout.rst)
     - b64a723
     - GDS, sign-off slack and electrical
     - -207.9
     - -7,830
     - +9.0
     - n/a
     - 0 (router)
     - no cell changed
   * - ECO C, a clone of the last delay register beside each product (eco_c_layout.rst)
     - ef8cd0f
     - GDS, sign-off slack, electrical, crossings, equivalence, frozen
     - +56.0
     - 0
     - +9.7
     - n/a
     - 0 (router)
     - no cell changed
   * - Release 1.2, clean clone, make signoff with release runs: base, ECO A, ECO B and ECO C SIGNOFF PASS, own checks and views (signoff_final.rst)
     - e8f1573
     - sign-off, --release
     - +56.0 (ECO C) to +56.3
     - 0
     - +9.6
     - 0
     - 0
     - core 50,876, 47% placed
   * - Compact floorplan A, column 1 stacked, channel 0 widest (compact_floorplan.rst)
     - 28a9ffc (settings in the record)
     - placement, trial global route
     - +47.4 (placed)
     - 0
     - not run
     - 16 (trial route)
     - not run
     - die 45,043, 56.5% placed
   * - Compact floorplan B, union-find file at the west edge (compact_floorplan.rst)
     - 28a9ffc (settings in the record)
     - placement, trial global route
     - +81.9 (placed)
     - 0
     - not run
     - 1 (trial route)
     - not run
     - die 45,043, 56.4% placed
   * - Compact floorplan A again, final spare set, 8 threads (compact_floorplan.rst)
     - f2a8e96 (settings in the record)
     - placement, trial global route
     - +60.6 (placed)
     - 0
     - not run
     - 15 (trial route)
     - not run
     - die 45,043, 56.4% placed
   * - Compact derivative, floorplan B with 8 pclk spare flops, whole sign-off with --record: SIGNOFF PASS (compact_floorplan.rst)
     - abf6350
     - sign-off
     - +61.1
     - 0
     - +9.2
     - 6 tracks, no edge short (global route)
     - 0
     - die 45,043, 55.7% at the start
   * - Release 1.3, clean clone, make signoff with release runs: base, ECO A, ECO B, ECO C and the compact derivative SIGNOFF PASS, own checks and views, 3 h 54 min (signoff_final.rst)
     - 7386097
     - sign-off, --release
     - +56.0 (ECO C) to +61.1 (compact)
     - 0
     - +9.2 (compact) to +9.7
     - 0
     - 0
     - core 50,876 (base), die 45,043 (compact)
   * - Compact derivative, release 1.3's layout, sign-off's power alone: 85.07 mW (power_recovery.rst)
     - a0299f0
     - power
     - not run
     - not run
     - not run
     - not run
     - not run
     - die 45,043; 85.07 mW at TT
   * - Compact derivative, macro clock gates, four delay buffers (g1) (power_recovery.rst)
     - b03bcde (earlier stage settings in the record)
     - power, slack, electrical, clocks
     - +45.4
     - 0
     - +8.9
     - not run
     - not run
     - die 45,043; 65.33 mW, 2,107 hold buffers
   * - Compact derivative, gates with 80 um feeders and LVT gates, one delay buffer (g2), whole sign-off: all but the record passed; own checks then failed the lead and a feeder's slew (power_recovery.rst)
     - b03bcde
     - sign-off
     - +38.4
     - 0
     - +7.4
     - 0
     - 0
     - die 45,043; 65.09 mW, 1,222 hold buffers
   * - Compact derivative, gates with the lead margin and the root net left alone, two delay buffers (g3), sign-off checks with --record, own gate checks passed (power_recovery.rst)
     - 3641528
     - bench, size, placement, routing, power, slack, constrained, exceptions, electrical, clocks
     - +62.4
     - 0
     - +9.7
     - not run
     - not run
     - die 45,043; 65.12 mW, 1,333 hold buffers
   * - Release 1.4 first run, clean clone, make signoff with release runs: base, ECO A, ECO B, ECO C and the gated compact derivative SIGNOFF PASS and own checks passed; the compact views failed the model correction bound, so make signoff failed (signoff_final.rst)
     - d750390
     - sign-off, --release
     - +56.0 (ECO C) to +62.4 (compact)
     - 0
     - +9.6 (base) to +9.7
     - 0
     - 0
     - die 45,043 (compact); 65.12 mW
   * - Compact derivative, g3 with the input port buffers on their pins (g4), sign-off checks with --record, own clock, gate, scan and floorplan checks passed, views' largest model correction 1.29 ps (power_recovery.rst)
     - 2344c09
     - bench, size, placement, routing, power, slack, constrained, exceptions, electrical, clocks
     - +49.7
     - 0
     - +8.5
     - not run
     - not run
     - die 45,043; 64.75 mW, 1,101 hold buffers
   * - Compact derivative, trial of inferred register clock gates on g4's flow (230 gates, four layout threads), sign-off's power and slack alone; not released (power_recovery.rst)
     - 2344c09 with one line more in the synthesis script (in the record)
     - power, slack
     - +53.2
     - 0
     - +8.7
     - not run
     - not run
     - die 45,043; 62.34 mW, 3,021 hold buffers named as such
   * - Release 1.4, clean clone, make signoff with release runs: all five levels SIGNOFF PASS, every own check and all views passed (signoff_final.rst)
     - 6e63617
     - sign-off, --release
     - +49.7 (compact) to +56.3 (base)
     - 0
     - +8.5 (compact) to +9.7
     - 0
     - 0
     - die 45,043 (compact); 64.75 mW
   * - Reset crossing mend with its gates on the bypassed reset outputs and a third reset synchronizer, base: shift-mode recovery and setup missed by up to 3.82 ns (reset_crossings.rst)
     - 87d0e0c
     - sign-off slack, electrical, clocks only
     - +44.1
     - 0 in ``func``
     - +7.9
     - not run
     - not run
     - core 50,876
   * - Reset crossing mend on the unbypassed reset outputs, base: slack in both modes and crossings passed (reset_crossings.rst)
     - f9df934
     - sign-off slack, crossings only
     - +43.4
     - 0
     - +10.4
     - not run
     - not run
     - core 50,876
   * - Release 1.5, clean clone, make signoff with release runs: ECO B, ECO C and compact SIGNOFF PASS, base and ECO A failed the stale record alone and passed when run again with it renewed; every own check and all views passed (signoff_final.rst, reset_crossings.rst)
     - d9c4194
     - sign-off, --release
     - +43.3 (ECO B) to +51.4 (compact)
     - 0
     - +9.4 (compact) to +10.4
     - 0
     - 0
     - die 45,043 (compact); 65.25 mW
   * - Compact derivative with the hold repair limited to ends that miss the margin: 542 hold buffers against 1,601 (compact_hold_repair.rst)
     - 9f90204
     - sign-off size, placement, routing, power, slack, constrained, exceptions, clocks
     - +53.5
     - 0
     - +8.0
     - 0
     - not run
     - die 45,043 (compact); 65.15 mW
   * - Release 1.6, clean clone, make signoff with release runs: all five levels SIGNOFF PASS, every own check and all views passed; base and ECO DEFs as release 1.5 (signoff_final.rst, compact_hold_repair.rst)
     - 671d06b
     - sign-off, --release
     - +43.3 (ECO B) to +53.5 (compact)
     - 0
     - +8.0 (compact) to +10.4
     - 0
     - 0
     - die 45,043 (compact); 65.15 mW
