# tree_aggregator

The tree aggregator is the cost aggregation engine of a stereo vision processor. For each 16x16 tile of a
1920x1080, 30 fps image pair it builds a minimum spanning tree on the left image's luma, filters the matching
costs of 96 disparities over that tree in an upward and a downward pass, and sends the winning disparity of
every pixel with a confidence margin. It is one flat block in ASAP7 at 891 MHz, with about 50,000 placed cells
and 13 SRAM macros, and it sits between the matching-cost block and the left-right check, two per chip.

![Routed layout of ECO C, units coloured, spare cells in red](runs/layout_release.png)

The routed layout of the ECO C revision (release 1.5, commit `d9c4194`, `make picture PICTURE_REVISION=eco_c`): the
macro row along the south edge in the order of the data flow, the tree builder in the north-west, the upward pass
around its accumulator and result macros, the downward pass in the east half and the APB registers in the north
middle. The red marks are the base's 741 spare cells: 36 groups spread by the logic around them and a flop beside
each of the 24 weighted products.

**Compact derivative.** The next stepping, level `tree_aggregator_compact`, lays out ECO C's function (ECO A, B and
C folded in through their patches) from its own synthesis in 335.664 x 134.190 um (45,043 um2, 85% of the base), by
the same flow with its outline, macro columns, channel widths and spare set as parameters (`make compact`). The
union-find file stands alone against the west edge so that the tree builder has room beside its memories, and the
rounding register is cloned beside each of the 24 weighted products (`runs/compact_floorplan.rst`). A clock gate in
front of every macro clock pin, opened by the macro's access, holds the derivative at 65.1 mW at TT in the sustained
workload (85.1 mW ungated), against the 75 mW that the chip gives each of its two blocks. The gating is the
derivative's own patch on ECO C's copy (`eco/compact_power.patch`, `runs/power_recovery.rst`).

![Routed base (left) and compact derivative (right) at the same scale, release 1.3 layouts](runs/layout_base_routed_same_scale.png)
![Routed compact derivative, release 1.6](runs/layout_compact_release.png)

**Status.** Release 1.6 (`671d06b`) lays the compact derivative out again with its hold repair limited to the ends
that miss the margin, which takes its hold buffers from 1,601 to 542 (run record *Hold repair of the compact
derivative*), and adds the reset crossing bench's second round to every level's own checks. The base and ECO A, B
and C are unchanged: their final DEFs are byte for byte those of release 1.5. `make signoff SIGNOFF_ARGS=--release`
on a clean clone of `671d06b` with an empty `build/` and a fresh HOME rebuilt all five levels, and every level is
SIGNOFF PASS at `--release` (base 29 checks, ECO A, B and C 31 each, compact 30), every own check of every level
passed, and the hand-off views of all five passed (`runs/signoff_final.rst`, section Release 1.6, excerpts in
`runs/release_1_6/`). The later commits change only the reset crossing bench, records and documents. Release 1.5
(`d9c4194`), release 1.4 (`6e63617`), release 1.3 (`7386097`), release 1.2 (`e8f1573`), release 1.1 (`ab501e1`) and
release 1.0 (`ea5abfc`) stay buildable from their commits. ECO A is a script on the base's routed database, ECO B a
script on ECO A's, and ECO C a change of wiring only on ECO B's, which uses 60 of the spare cells and adds, removes,
moves or resizes no cell.

## Targets and measured results

Figures come from release 1.6's run of `make signoff SIGNOFF_ARGS=--release` on a clean clone of `671d06b` (sign-off,
own checks and hand-off views; `runs/signoff_final.rst`, section Release 1.6), whose final DEFs are those of the
project's build and whose figures `runs/signoff.csv` records, unless the row names another run. The base's and the
ECOs' figures are those of release 1.5 to the digit, since their final DEFs are the same.

| Target | Specification | Base | ECO A | ECO B | ECO C | Compact |
|---|---|---|---|---|---|---|
| Core clock, 891 MHz (1.122 ns) | setup at SS 0.63 V 100 C, hold at SS and FF, both modes | setup +43.4 ps, hold +10.4 ps | +43.4 ps, +10.4 ps | +43.3 ps, +10.4 ps | +43.5 ps, +10.4 ps | setup +53.5 ps, hold +8.0 ps |
| APB and scan-shift clocks | 100 MHz | shift setup +663.6 ps | +663.6 ps | +662.0 ps | +662.1 ps | +654.3 ps |
| Cycles per pixel | 12 | 12 | 12 | 12 | 12 | 12 |
| Tile latency from the last cost beat | at most 1,088 cycles, fixed | 1,047, spread 0 | 1,047, spread 0 | 1,047, spread 0 | 1,047, spread 0 | 1,047, spread 0 |
| Tree builder worst case (B_MAX) | stated in the specification | 2,558 cycles | 2,558 | 2,558 | 2,558 | 2,558 |
| Reset crossings from a random power-up state | every register and table at its reset value, and the interface's rows on resets | 15,300 trials, 0 failed | 0 of 15,300 | 0 of 15,300 | 0 of 15,300 | 0 of 15,300 |
| Static IR drop, fed at the chip's M8 crossings | 3% per rail | 1.78% (estimate) | 1.78% | 1.78% | 1.78% | 0.94% from 372 feed points a rail |
| Clock-path slew at every tree pin, 3 corners, 2 modes | 70 ps (SDC) | 68.6 ps at SS | 68.6 ps | 68.7 ps | 68.7 ps | 52.6 ps at SS |
| Clock skew at registers (own check, sign-off's extraction) | within sign-off's bars | 30.8 ps at SS | 30.8 ps | 30.8 ps | 30.8 ps | 27.8 ps at SS |
| SLVT share | at most 32% of cells | 3.30% | 3.30% | 3.29% | 3.29% | 3.69% |
| Outline | near 2.5:1, 47% at the start; at most 53,062 um2 | 364.608 x 145.530 um (53,061 um2), 47% placed | unchanged | unchanged | unchanged | 335.664 x 134.190 um (45,043 um2, at most 45,100), 55.7% at the start |
| Placed cells (no taps, fill or decap) | about 50,000 (planned) | 47,208, of them 741 spares (46,467 without) | 47,208 | 47,293 | 47,293 | 47,408, of them 692 spares, 24 rounding clones and 14 macro clock gates; 542 hold buffers |
| Spare cells | metal-only changes after tape-out | 741 (1.6%), 60 flops on `clk`, 9 on `pclk` | 741 | 741 | 681 left, 60 used | 692 (1.4%), 36 on `clk`, 8 on `pclk` |
| ECO instances added, resized and moved | at most 600 each | | 24 (24 tie cells swapped) | 88 (85 added, 3 resized) | 0 (wiring only) | (laid out from synthesis) |
| Frozen items | unchanged by the ECOs | | placement, pins, pin order, ports, outline, clock tree (24 replaced tie cells excepted); grid | same, 15 new flops on existing leaves | base layers, placement, pins, pin order, ports, outline, clock tree with no exception; grid | (laid out from synthesis) |
| Masks changed against ECO B | | | | | M1 to M7 and V1 to V6; no base layer (`make mask-layers`) | all, a new layout |
| Hand-off views (Liberty, SPEF) against sign-off | within 1 ps at every port, never better at hold | flat 0.00 ps, models within 0.17 ps, none better at hold | flat 0.00 ps, models within 0.17 ps, none better at hold | flat 0.00 ps, models within 0.17 ps, none better at hold | flat 0.00 ps, models within 0.18 ps, none better at hold | flat 0.00 ps, models within 0.10 ps, none better at hold |
| Coverage of lines and branches | 90% | 99.9%, 99.4% | 99.9%, 99.4% | 99.9%, 99.4% | 99.9%, 99.4% | 99.9%, 99.4% |
| Mutants, all and control | 85% of 30, 70% of 20 | 93.3%, 90% | 93.3%, 90% | 93.3%, 90% | 93.3%, 90% | 93.3%, 90% |
| Routing, DRC, LVS | clean, M1 to M7 | 0 router, 0 DRC, LVS passed | same | same | same | 0 router, 0 DRC, LVS passed |
| Power in the sustained workload | recorded; compact at most 75 mW at TT | 85.4 mW at TT (estimate) | 85.4 mW | 85.1 mW | 85.1 mW | 65.1 mW |
| Macro clock gates | compact: every macro clock pin gated by its access | | | | | 14 gates; worst enable +204.9 ps at SS, smallest lead 68.1 ps at SS, gate slew 41.1 ps |
| Release run (`--release`), release 1.6 at `671d06b` | SIGNOFF PASS | PASS (29 checks) | PASS (31 checks) | PASS (31 checks) | PASS (31 checks) | PASS (30 checks) |
| Release run (`--release`), release 1.5 at `d9c4194` | SIGNOFF PASS | PASS, run again alone after the record was renewed | PASS, run again alone after the record was renewed | PASS | PASS | PASS |

Figures that involve the SRAMs rest on their typical-only timing views with a 10% derate, and are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `tree_aggregator` is the top |
| `tb/` | self-checking top-level testbench and the SRAM simulation models |
| `model/` | bit-exact reference model in Python and the generator of `tests/cases/` |
| `tests/` | generated cases, unit testbenches, the four-state reset check, the reset crossing bench and the scan shift bench |
| `constraints/` | SDC for the functional and scan-shift modes, and the layout's SDC |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree and routing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `scripts/` | own checks: floorplan and scan targets, SLVT share, clock slew and skew, layout pictures |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs (`runs/README.rst`) and a record of each run that decided something |

## Building and testing

The test command is `make ci`. It runs the reference model's checks, the bench, coverage and mutants through
sign-off, both unit benches, the ECO copies' locked limits, design and bench, synthesis, floorplan and placement, the
floorplan and scan check, the equivalence check of the placed netlist against the RTL, the scan shift simulation of
the placed netlist, the early sign-off on the placed design, the SLVT share, the four-state reset check and the reset
crossing bench, and for the
compact derivative its locked limits, design and bench, synthesis, placement, floorplan check at its own level and
early sign-off, in about 25 minutes.

`make signoff` rebuilds every revision from a clean checkout: the base from synthesis to GDS with its spare cells,
then ECO A as a script on the base's routed database, ECO B as a script on ECO A's and ECO C as a change of wiring on
ECO B's, each from its patched copy of the sources (`eco/`), and beside that chain the compact derivative from
its own copy (ECO C's with `eco/compact_power.patch`) to GDS (`make compact`, configuration
`signoff/tree_aggregator_compact.toml`). It runs the whole sign-off on each revision, one session
at a time on CPUs 7 to 14, and beside them the project's own checks of all five on CPUs 0 to 6: scan shift
through every chain, the four-state reset check, the reset crossing bench, SLVT share, floorplan and scan targets, the ECOs' frozen power grid,
ECO C's mask layers, clock-path slew and skew in each mode at SS, TT and FF, the compact derivative's rounding clone
paths, macro clock gates (slew, lead and enable), gate cover runs and equivalence proofs, the formal proofs and the
unit benches.
Once a revision's session has ended, its hand-off views are built and timed against that session's database and
SPEF. Each own check's log is in `build/signoff/logs/`. `SIGNOFF_ARGS=--release` makes the sessions release runs.
It fails at the end if any revision failed. `make views REVISION=base|eco_a|eco_b|eco_c|compact` builds the hand-off views
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner extracted as sign-off extracts, self-contained SDC
by mode) into `build/views/`, and compares them port by port with the revision's sign-off run in
`build/signoff/tree_aggregator-REVISION`, or `build/signoff/tree_aggregator_compact` (`VIEWS_SIGNOFF` names another).

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, OpenROAD, OpenSTA and the ORFS ASAP7 platform in `$FLOW_HOME`, SymbiYosys with
Z3 and Yosys's ABC, KLayout's Python module, Verilator, Python 3 with NumPy, Tcl and patch.

## Closed and open

Closed:
- Specification, interface, design review and integration notes (`doc/`), the bit-exact reference model and the
  generated cases.
- Full RTL at L = 8 with all 13 macros, that of `c358bd6` with the reset crossing mend of `d9c4194`; the bench's
  twelve runs pass on every revision.
- Reset crossings (release 1.5): the table request and acknowledge cross as 0 from the fall of their own domain's
  reset pin, taken from each reset synchronizer's output without its scan bypass, and the tree statistics cross by a
  four-phase request and acknowledge that a core reset leaves alone and the APB reset, synchronized into `clk`,
  clears. From a random power-up state, with both resets at their minimum lengths together or overlapping in either
  order, every register, the core's tables and ECO C's rounding reach their reset values, and after an APB reset
  TREE_CYCLES stays 0 until a tree finishes. The reset crossing bench (`tests/resets/`, 11,800 trials a revision
  from random states) failed 923 trials on the RTL before the mend and passes on all five revisions; the
  specification's Resets and Clock-domain crossings sections, the interface and the integration notes describe the
  mended design (`runs/reset_crossings.rst`). Every ECO script and patch is still in use: the base was laid out
  again from its new RTL and ECO A, B and C ran unchanged on its routed database.
- Reset crossing bench, second round (in release 1.6's own checks; since `7bee467` its trees around the end of an
  APB reset are placed by the edge at which they finish as the interface defines it, and that form passed `make
  resets` on all five levels outside the release run): commits in flight around
  longer core resets, trees at every `clk` edge around the end of an APB reset, an APB reset with `clk` stopped,
  resets under stream and APB traffic, `pclk` stopping around a tree, other clock ratios, and `presetn` falling in
  an access cycle. It checks the interface and specification strictly, and each of the three single mutations that
  the first form missed now fails a case. The 15,300 trials a revision pass on all five revisions (`make resets`,
  about a minute a revision). It found three places where the documents did not say what the block does, and the
  documents now do (`38bfe2f`, block unchanged): after `pclk` restarts, a tree that finishes while the handshake of
  the value just taken is closing may never show (27 of 480 trials fell in that window, 2 showed); a write whose
  access cycle meets the fall of `presetn` takes effect inside, which shows only for ECO B's clear of SATURATION;
  and with `clk` slower than the block's, `presetn` must also last three `clk` cycles (`runs/reset_crossings.rst`,
  section Second round of the reset crossing bench).
- Documents: the luma lead rule of B_MAX - 510 = 2,048 cycles, the power-up order of the resets (each must fall
  before the other rises) and nine cases where the documents were wrong or silent, with the block unchanged. The
  interface's window in which a tree around the end of an APB reset never shows is one `clk` edge earlier than it
  said (up to the first `clk` edge after the second `pclk` edge after `presetn` rises; shows from the third), as the
  specification's Crossing recovery gives; the block is unchanged.
- The base layout after the hand-off review: the IR check fed at the chip's M8 crossings (`runs/ir_feed_points.rst`);
  hold buffers down from 3,474 to about 1,100 by clocking the macros 75 ps ahead of their drivers and stitching each
  scan chain by clock gate domain (`runs/hold_buffers.rst`); DRC read on 279 of the 555 windows in seven draws with
  no violation (`runs/drc_coverage.rst`); the tool names kept inside `tools/`.
- Spare cells in the base: 36 groups of gates, ties and flops spread by the logic around them, with more in the
  upward and downward passes and the APB registers and none in macro halos, pin access or empty routing channels,
  and a flop beside each weighted product. The spare flops sit on free clock leaves and in the scan chains from the
  start (`runs/spare_cells.rst`, specification section Floorplan).
- ECO A (rounded weighted products): 24 tie cells swapped on the routed base, with its frozen table; the no-clip
  proofs pass on the rounded lanes (`runs/eco_a_function.rst`, `runs/eco_a_layout.rst`).
- ECO B (sticky saturation bit, STATUS bit 8): 88 instances on ECO A's routed database, 15 flops on existing leaves
  and chains (`runs/eco_b_layout.rst`, `runs/eco_b_tests.rst`). Its own bench sets, reads and clears SATURATION
  through a read fault of the accumulator memory's model and catches 28 of 30 mutants alone
  (`runs/eco_b_release_bench.rst`). A clear cut short by an APB reset in the cycle of its write is now tested
  (ECO C's bench).
- ECO C (rounding selectable over APB, CONTROL bit 1): a change of wiring only on ECO B's routed database, with 60
  spare cells, no cell added, removed, moved or resized, and base layers held by sign-off's frozen check. The masks
  that change are M1 to M7 and V1 to V6. The rounding crosses with the table commit and reaches every product with
  its node through delay registers, so each tile uses one rounding (`runs/eco_c_layout.rst`, `runs/eco_c_tests.rst`,
  `eco/README.rst`).
- The ECOs' frozen items: sign-off's frozen check keeps the placement of every start cell with the ECOs' replaced
  and moved cells named as exceptions (none for ECO C), and `make grid-frozen` holds the VDD and VSS special wiring,
  seen to fail on a moved strap as a sign-off fault (`runs/eco_frozen_checks.rst`).
- Hand-off views timed as sign-off times them: the views' SPEF is extracted as sign-off extracts (the kit's rules
  and via resistances, one RC corner), so the flat netlist and SPEF give sign-off's figure at every port. The timing
  models are corrected port by port against the flat timing of the same netlist and SPEF and read within 0.22 ps of
  sign-off, never better at hold, on release 1.1's base, ECO A and ECO B; the check fails on a SPEF with 3% more
  capacitance (`runs/handoff_views.rst`, sections Sign-off's extraction and Corrected timing models). The clock
  slew and skew checks use the same extraction; with the kit's via resistance the worst slew at SS rose from 62.3
  to 64.2 ps and the skew from 26.2 to 27.6 ps on release 1.1's base.
- `make signoff` runs the own checks of all revisions beside the sign-off sessions and each revision's views after
  its session (`runs/signoff_final.rst`, section Run time).
- The weighted product's exact formula floor((s x + 128 r) / 256), proved on the module for both rounding values
  by a BDD check in `make formal` (`runs/formal_no_clip.rst`).
- Planned size: the locked `cells` = 100,000 is the size check's ceiling basis, set at twice the planned size so that
  synthesis settings alone cannot trip it. The planned size is the project's own figure of about 50,000 placed cells.

- The compact derivative (`tree_aggregator_compact`): ECO C's function from its own synthesis in 45,043 um2 by the
  base's flow with parameters, not a fork. The outline is the largest on the grid within the cap at 2.5:1 (55.7% at
  the start); the union-find file stands against the west edge facing east, so that channel 0 holds the tree builder
  beside both its memories; the channel widths come from each channel's pin access and logic (specification section
  Floorplan, subsection Compact derivative). Two floorplans were judged at placement and trial route, with congestion
  maps, and the second kept for its routing (4 overflowing edges against 15, 6 bins over 80% of their tracks
  against 19, 2% less wire; placed slack +61.7 against +60.6 ps). The 36 spare groups (692 cells) stand without
  the product pairs, and a scripted stage clones the rounding register beside each weighted product (setup +150.8 ps
  at SS, hold +16.9 ps at FF through the clones). Review rows G1 to G3. The floorplan check holds it to its own
  targets (cap, aspect 2.3 to 2.7, 56 +/- 1.5% start, its columns and channels) and fails a die grown by 10% as a
  sign-off fault; the base still to 47 +/- 1.5%. Whole sign-off SIGNOFF PASS and every own check passed
  (`runs/compact_floorplan.rst`). The sign-off configuration shares modes, scan, crossings and macro models with the
  base through `signoff/common.toml`.
- Hold repair of the compact derivative (release 1.6): the layout's hold repair at the clock tree and global route
  works only on the ends that miss its 10 ps margin. Its stock form also padded ends that met the margin narrowly,
  which put 770 buffers on the read paths out of the accumulator and the first upward result memory of release
  1.5's layout, none of them needed at the final extraction. The compact layout now has 542 hold buffers against
  1,601, with setup +53.5 ps, hold +8.0 ps and 65.1 mW at sign-off (`runs/compact_hold_repair.rst`).
- Power recovery of the compact derivative (release 1.4): 64.7 mW at TT in the sustained workload against 75 mW
  (85.1 mW in release 1.3). Every macro clock pin has a clock gate behind the memory wrapper's gate cell, opened by the macro's
  registered chip enable, or for the edge lists by the luma write, the walk's read and Kruskal's ownership, and held
  open in reset and scan. Each gate drives a buffer of its own beside the pin and hangs on a tap, or on a macro clock
  root with the register tree behind two delay buffers, so that every macro pin still leads its drivers (smallest
  88.9 ps at SS). Each input port's buffer stands on its pin, which keeps the hand-off model's corrections within
  1.3 ps. The macros' Liberty power fell from 35.6 to 15.8 mW, as their measured duty predicted; the standard
  cells stayed at 18.9 mW. The hold buffers number 1,101 against release 1.3's 1,041. Own checks cover every gate's slew, each macro's lead and input hold, each gate's enable
  path and every access behind an open gate, and the equivalence proofs cover the gated netlist against ECO C's RTL
  except what the tools notes list. Review rows P1 to P4; specification section Power
  (`runs/power_recovery.rst`).

Open:
- The compact derivative's standard cells were not gated further. The table crossing's pending table, the passes'
  table copies, the luma input's bucket heads and the tree builder's edge flags load rarely. A trial of the
  synthesis tool's inferred register gates (230 gates on 3,517 bits) measured 62.3 mW, 2.4 mW less, but tripled the
  hold buffers, and had no bench, equivalence, scan, clock or views check; it is not released
  (`runs/power_recovery.rst`, section The standard cells). Address and write data are not held (at most 0.9 mW).
- Of the compact derivative's 542 hold buffers, 181 meet the margin without them at the final extraction; the
  repair at placement and at the clock tree added them, judging by placement parasitics. The base keeps the stock
  hold repair, because a change of its layout would start the ECOs again; of its 822 hold buffers, 187 meet the
  margin without them (`make -f scripts/hold.mk hold-buffers HOLD_VARIANT=base` on the build of `671d06b`, whose
  base DEF is release 1.5's). The own lead check's 10 ps tolerance below 75 ps is a
  judgement, and release 1.6's smallest lead, 68.1 ps at SS on `u_winner_0`, lies inside it.
- The compact equivalence proofs leave out the edge lists' reads behind their gates (the gate cover simulation
  covers them), the macros' own behaviour on an edge without access, glitches and gate timing, shift mode, and the
  routed netlist (`tools/README.rst`).
- The compact derivative's DRC, like the base's, was read on a sample of windows (96 of 476 in its runs); the rest
  were never read.
- The views' timing models rest on a correction of each port's arcs at the block's assumed drivers and loads (a
  BUFx4 at every input, 10 fF at every output); at other drivers and loads the model keeps the layout tool's slopes,
  which were not compared with flat timing. The shift mode has no timing model.
- ECO C changes every metal and via layer from M1 to M7, because each rewired pin is reached on M1 and the nets that
  lost their wires were routed again on all layers. Holding the upper layers was not tried.
- ROUNDING resets on presetn and feeds the crossing directly, so an APB reset while a commit crosses can give the core
  1 in place of the committed value (review row F3); at the block's clocks it needs `clk` stopped between the core's
  synchronizer taking the request and its copy. The reset values of the two pass copies cannot be seen at the ports (`runs/eco_c_tests.rst`).
- ECO B's saturation phase runs at one pclk phase and cannot tell at the ports which pass's flag set the bit (the
  unit bench covers each flag). The saturation clear's timing needs `clk` at least twice as fast as `pclk`.
- The reset crossing bench stops `pclk` only at the block's clocks, so the closing window of the tree handshake at
  other ratios is derived from the RTL and not simulated. A TREE_CYCLES word from two trees cannot arise in its
  simulation, which has no delays. It sees the passes' table copies through a tile in every thousandth trial of its
  first four cases, and runs no scan mode and no four-state start. At `clk` 100 ns, `presetn` of four `pclk` cycles
  (shorter than the specification's rule) fails 3 of 100 trials; that run stays out of `make ci`
  (`tests/resets/misses.txt`). Its cases other than the trees around the end of an APB reset still time a tree by
  the core's request edge, one edge after the tree finishes as the interface defines it, and the closing window of
  `pclk_stop` was derived that way. In its simulation, which has no delays, a tree that finishes at the second `clk`
  edge after the APB reset's release always shows, so the other outcome that the interface allows was never seen.
- Four mutants of the base survive that cannot be seen at the ports (`runs/mutants_first.rst`).
- The clock tree is the tree builder's own topology with hand-placed macro clock taps; no hand-laid trunk.
- 276 of the 555 DRC windows were never read, 77 of them over the macros (`runs/drc_coverage.rst`).
