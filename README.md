# tree_aggregator

The tree aggregator is the cost aggregation engine of a stereo vision processor. For each 16x16 tile of a
1920x1080, 30 fps image pair it builds a minimum spanning tree on the left image's luma, filters the matching
costs of 96 disparities over that tree in an upward and a downward pass, and sends the winning disparity of
every pixel with a confidence margin. It is one flat block in ASAP7 at 891 MHz, with about 50,000 placed cells
and 13 SRAM macros, and it sits between the matching-cost block and the left-right check, two per chip.

![Routed layout](runs/layout_first_route.png)

The routed layout (commit `d26a118`, `runs/layout_first_route.rst`): the macro row along the south edge in the
order of the data flow, the logic band along the north edge and the lane logic in the channels that the macro
pins face.

**Status.** The base revision passed the whole sign-off (SIGNOFF PASS) on the RTL of commit `c358bd6`, rebuilt
from a clean clone, and the project's own checks passed on the same layout (`runs/signoff_first.rst`). The RTL is
frozen at that commit. The two ECO revisions are not built, so the project is not signed off yet. Figures below
come from that run unless the table names another.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 891 MHz (1.122 ns), setup at SS 0.63 V 100 C, hold also at FF | setup +41.0 ps (SS), hold +8.0 ps (FF), both modes | sign-off, c358bd6 |
| APB and scan-shift clocks | 100 MHz | setup +667.5 ps in shift mode at SS | sign-off, c358bd6 |
| Cycles per pixel | 12 | 12 | bench `workload`, c358bd6 |
| Tile latency from the last cost beat | at most 1,088 cycles, fixed | 1,047, spread 0 | bench `workload`, c358bd6 |
| Tree builder worst case | stated in the specification | 2,558 cycles (B_MAX), measured on the worst tile | bench `builder_worst`, c358bd6 |
| Static IR drop | 3% per rail | 1.65% (11.6 mV), fed over the M7 supply pins (estimate) | sign-off, c358bd6 |
| Clock-path slew | 70 ps limit of the SDC at every tree pin | 62.8 ps worst at SS | `make clock-slew`, c358bd6 |
| Clock skew at registers | within sign-off's port bars | 27.7 ps at SS | `make clock-skew`, c358bd6 |
| SLVT share | at most 32% of cells | 8.72% | `scripts/slvt_share.tcl`, c358bd6 |
| Outline | near 2.5:1, 47% at the start | 364.608 x 145.530 um (2.51:1), 48.1% routed | sign-off, c358bd6 |
| Placed cells | about 50,000 | 49,394 (no taps or fill), 13 macros | sign-off, c358bd6 |
| Coverage of lines and branches | 90% | 99.9% and 99.4% | sign-off, c358bd6 |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 95% | sign-off, c358bd6 |
| Routing, DRC, LVS | clean, M1 to M7 | 0 router and 0 DRC violations, LVS passed | sign-off, c358bd6 |
| Power in the sustained workload | recorded | 86.1 mW at TT, 65.6 mW of it in the macros (estimate) | sign-off, c358bd6 |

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
sign-off, synthesis, floorplan and placement, the floorplan and scan check, the equivalence check of the placed
netlist against the RTL, the scan shift simulation of the placed netlist, the early sign-off on the placed design,
the SLVT share and the four-state reset check, in about 15 minutes.

`make signoff` rebuilds the design from a clean checkout to GDS, runs the whole sign-off and then the project's own
checks on the final layout. The ECO revisions are not part of it yet.

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, OpenROAD, OpenSTA and the ORFS ASAP7 platform in `$FLOW_HOME`, KLayout's Python
module, Verilator, Python 3 with NumPy, and Tcl.

## Closed and open

Closed:
- Specification, interface, design review and integration notes (`doc/`).
- Bit-exact reference model with its own checks, and the generated cases.
- Full RTL at L = 8 with all 13 macros, frozen at `c358bd6`; the bench's twelve runs pass.
- Constraints for both modes, synthesis, placement, scan, clock tree, routing and GDS on the designed floorplan.
- The whole sign-off of the base revision (SIGNOFF PASS), with the scan shift, reset, SLVT, floorplan and clock
  checks passing on the same layout.
- Hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) of each revision by
  `make views REVISION=base` (`tools/views.mk`); on the base the timing models agree with flat timing within 0.7 ps
  on the optimistic side and with sign-off's port figures within 3.3 ps (`runs/handoff_views.rst`).

Open:
- ECO A and ECO B, each with its own sign-off variant.
  The dry count on the routed layout of c358bd6 gives 29 instances for ECO A (tie swaps, no timing change) and
  about 78 for ECO B, whose upward OR tree needs a register stage (`runs/eco_dry_count.rst`).
- The formal proofs (`make formal`, `runs/formal_no_clip.rst`) show no clip on a sum that belongs to a node; a clip
  can rise on the lanes' leftover values after a core reset, which ECO B must mask by stage. The exact formula of
  the weighted product is not proved (the proof times out); only its bound is.
- The IR drop is fed over the whole M7 supply pins; the integration notes' M8 crossings are not named as feed points.
- A core reset within a pclk period of a tree's finish can leave TREE_CYCLES at its old value; the interface now
  states it.
- Four mutants survive that cannot be seen at the ports (`runs/mutants_first.rst`).
- The clock tree is the tree builder's own topology with hand-placed macro clock taps; no hand-laid trunk.
- The locked limits give `cells = 100000` as the planned size, twice the requirements' 50,000 placed cells. The
  limit is kept as locked and the item stands in `signoff/pending`; the design is held to the requirements'
  figure.
