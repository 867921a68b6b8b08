# tree_aggregator

The tree aggregator is the cost aggregation engine of a stereo vision processor. For each 16x16 tile of a
1920x1080, 30 fps image pair it builds a minimum spanning tree on the left image's luma, filters the matching
costs of 96 disparities over that tree in an upward and a downward pass, and sends the winning disparity of
every pixel with a confidence margin. It is one flat block in ASAP7 at 891 MHz, with about 50,000 placed cells
and 13 SRAM macros, and it sits between the matching-cost block and the left-right check, two per chip.

![Routed layout of ECO B, units coloured](runs/layout_release.png)

The routed layout of the ECO B revision (commit `c9cac64`, `make picture`): the macro row along the south edge in
the order of the data flow, the tree builder in the north-west, the upward pass around its accumulator and result
macros, the downward pass in the east half and the APB registers in the north middle.

**Status.** Release 1.1 names commit `ab501e1`: from a clean clone of it, `make signoff SIGNOFF_ARGS=--release`
rebuilt every revision, and the base, ECO A and ECO B each passed the release run (`--release`, SIGNOFF PASS) and
every own check (`runs/signoff_final.rst`, section Release 1.1, excerpts in `runs/release_1_1/`). The final layouts
equal those of the project's build. Release 1.0 (`ea5abfc`) held the base and ECO A only.
The RTL of the base is frozen at `c358bd6`. The routed base database of `aa8f869` is the start of both ECOs: ECO A
is a script on it, and ECO B a script on ECO A's.

## Targets and measured results

Figures come from the release runs of release 1.1 at `ab501e1` (`runs/signoff_final.rst`), which repeat those of the
earlier whole sign-offs, unless the row names another run.

| Target | Specification | Base | ECO A | ECO B |
|---|---|---|---|---|
| Core clock, 891 MHz (1.122 ns) | setup at SS 0.63 V 100 C, hold at SS and FF, both modes | setup +50.8 ps, hold +9.8 ps | setup +50.8 ps, hold +9.8 ps | setup +50.8 ps, hold +10.0 ps |
| APB and scan-shift clocks | 100 MHz | shift setup +649.9 ps | +649.9 ps | +647.5 ps |
| Cycles per pixel | 12 | 12 | 12 | 12 |
| Tile latency from the last cost beat | at most 1,088 cycles, fixed | 1,047, spread 0 | 1,047, spread 0 | 1,047, spread 0 |
| Tree builder worst case (B_MAX) | stated in the specification | 2,558 cycles | 2,558 | 2,558 |
| Static IR drop, fed at the chip's M8 crossings | 3% per rail | 1.78% VDD, 1.76% VSS (estimate) | 1.78% | 1.78% |
| Clock-path slew at every tree pin, 3 corners, 2 modes | 70 ps (SDC) | 62.3 ps at SS | 62.3 ps | 62.3 ps |
| Clock skew at registers | within sign-off's bars | 26.2 ps at SS | 26.2 ps | 26.2 ps |
| SLVT share | at most 32% of cells | 3.48% | 3.48% | 3.47% |
| Outline | near 2.5:1, 47% at the start; at most 53,062 um2 | 364.608 x 145.530 um (53,061 um2), 47.8% used | unchanged | unchanged |
| Placed cells (no taps, fill or decap) | about 50,000 (planned) | 46,913, 1,099 of them hold buffers | 46,913 | 46,998 |
| ECO instances added, resized and moved | at most 600 each | | 29 (29 tie cells swapped) | 90 (85 added, 3 resized, 2 moved) |
| Frozen macros, pins, grid, clock tree | unchanged by the ECOs | | sign-off's frozen placement, pins, pin order, ports, outline and clock tree passed (29 replaced tie cells excepted); grid check passed | same, 15 new flops on existing leaves, 2 chain ends moved |
| Coverage of lines and branches | 90% | 99.9%, 99.4% | 99.9%, 99.4% | 99.9%, 99.4% |
| Mutants, all and control | 85% of 30, 70% of 20 | 90%, 95% | 90%, 95% | 93.3%, 95%, by the design's own bench |
| Routing, DRC, LVS | clean, M1 to M7 | 0 router, 0 DRC, LVS passed | same | same |
| Power in the sustained workload | recorded | 85.1 mW at TT, 65.6 mW in the macros (estimate) | 85.1 mW | 84.9 mW |
| Sign-off (`make signoff`) | SIGNOFF PASS | PASS, own checks pass | PASS, own checks pass | PASS, own checks pass |
| Release run (`--release`), release 1.1 at `ab501e1` | SIGNOFF PASS | PASS | PASS | PASS |

Figures that involve the SRAMs rest on their typical-only timing views with a 10% derate, and are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `tree_aggregator` is the top |
| `tb/` | self-checking top-level testbench and the SRAM simulation models |
| `model/` | bit-exact reference model in Python and the generator of `tests/cases/` |
| `tests/` | generated cases, unit testbenches, the four-state reset check and the scan shift bench |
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
the placed netlist, the early sign-off on the placed design, the SLVT share and the four-state reset check, in about
12 minutes.

`make signoff` rebuilds every revision from a clean checkout: the base from synthesis to GDS, then ECO A as a script
on the base's routed database and ECO B as a script on ECO A's, each from its patched copy of the sources
(`eco/`). It runs the whole sign-off on each revision, one session at a time on CPUs 7 to 14, and beside them the
project's own checks of all three revisions on CPUs 0 to 6: scan shift through every chain, the four-state reset
check, SLVT share, floorplan and scan targets, the ECOs' frozen power grid, clock-path slew and skew in each mode at
SS, TT and FF, the hand-off views with their timing models against flat timing, the formal proofs and the unit
benches. Each own check's log is in `build/signoff/logs/`. `SIGNOFF_ARGS=--release` makes the sessions release runs.
It fails at the end if any revision failed. `make views REVISION=base|eco_a|eco_b` builds the hand-off
views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, self-contained SDC by mode) into `build/views/`.

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, OpenROAD, OpenSTA and the ORFS ASAP7 platform in `$FLOW_HOME`, SymbiYosys with
Z3 and Yosys's ABC, KLayout's Python module, Verilator, Python 3 with NumPy, Tcl and patch.

## Closed and open

Closed:
- Specification, interface, design review and integration notes (`doc/`), the bit-exact reference model and the
  generated cases.
- Full RTL at L = 8 with all 13 macros, frozen at `c358bd6`; the bench's twelve runs pass on every revision.
- The base layout after the hand-off review: the IR check fed at the chip's M8 crossings (`runs/ir_feed_points.rst`);
  hold buffers down from 3,474 to 1,099 by clocking the macros 75 ps ahead of their drivers and stitching each scan
  chain by clock gate domain (`runs/hold_buffers.rst`); DRC read on 279 of the 555 windows in seven draws with no
  violation (`runs/drc_coverage.rst`); the tool names kept inside `tools/`.
- ECO A (rounded weighted products): 29 tie cells swapped on the routed base, SIGNOFF PASS with its frozen table;
  the no-clip proofs pass on the rounded lanes (`runs/eco_a_function.rst`, `runs/eco_a_layout.rst`).
- ECO B (sticky saturation bit, STATUS bit 8): 90 instances on ECO A's routed database, 15 flops on existing leaves
  and chains, SIGNOFF PASS (`runs/eco_b_layout.rst`, `runs/eco_b_tests.rst`).
- ECO B's own bench sets, reads and clears SATURATION through a read fault of the accumulator memory's simulation
  model that plusargs switch on, and catches 28 of 30 mutants and 19 of 20 in control logic alone; the extra fault
  bench is retired (`runs/eco_b_release_bench.rst`, `eco/README.rst`).
- The ECOs' frozen items: sign-off's frozen check keeps the placement of every start cell (macros, taps, end caps,
  clock tree) with the ECOs' replaced and moved cells named as exceptions, and `make grid-frozen` holds the VDD and
  VSS special wiring, seen to fail on a moved strap as a sign-off fault (`runs/eco_frozen_checks.rst`).
- The hand-off views' gap to sign-off at `luma_ready` (321.2 against 328.9 ps at SS) is worked out: 6.1 to 6.5 ps
  is extraction and 1.2 to 1.6 ps the reference register that the parasitics move (`runs/handoff_views.rst`,
  section Gap to sign-off, and the integration notes).
- `make signoff` runs the own checks of all three revisions beside the sign-off sessions, with results identical to
  a serial run (`runs/signoff_final.rst`, section Run time).
- Hand-off views of every revision (`runs/handoff_views.rst`), figures in the integration notes. The hand-off SDC
  of each mode is self-contained, written from the routed layout with its port budgets' reference registers
  resolved, and read back against flat timing within 0.5 ps on every revision.
- The weighted product's exact formula floor((s x + 128 r) / 256), proved on the module for both rounding values
  by a BDD check in `make formal` (`runs/formal_no_clip.rst`).
- Planned size: the locked `cells` = 100,000 is the size check's ceiling basis, set at twice the planned size so that
  synthesis settings alone cannot trip it. The planned size is the project's own figure of about 50,000 placed cells
  (46,913 placed and 42,643 synthesized on the base).

Open:
- The hand-off views' parasitics come from the layout tool's extractor, about 8% above sign-off's in capacitance:
  the views read up to 11.5 ps worse than sign-off at setup and up to 2.7 ps better at hold at the ports, and the
  integration notes ask the chip for that hold margin. The timing models read the ready outputs' hold 5.8 and 7.2 ps
  pessimistic at FF (`runs/handoff_views.rst`, section Gap to sign-off).
- The clock slew and skew checks extract from a database built from the LEFs, whose via resistance is 0 where
  sign-off uses the kit's values; how much this moves their figures was not measured.
- ECO B's saturation phase runs at one pclk phase, does not try a clear cut short by an APB reset in the same pclk
  cycle as its write, and cannot tell at the ports which pass's flag set the bit (the unit bench covers each flag).
- The saturation clear's timing needs `clk` at least twice as fast as `pclk` (8.9 times at the block's clocks); the
  status bench fails below a ratio of 2 (`runs/eco_b_tests.rst`).
- A core reset within a pclk period of a tree's finish can leave TREE_CYCLES at its old value; the interface states
  it.
- Four mutants of the base survive that cannot be seen at the ports (`runs/mutants_first.rst`).
- The clock tree is the tree builder's own topology with hand-placed macro clock taps; no hand-laid trunk.
- 276 of the 555 DRC windows were never read, 77 of them over the macros (`runs/drc_coverage.rst`).
