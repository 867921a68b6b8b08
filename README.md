# tree_aggregator

The tree aggregator is the cost aggregation engine of a stereo vision processor. For each 16x16 tile of a
1920x1080, 30 fps image pair it builds a minimum spanning tree on the left image's luma, filters the matching
costs of 96 disparities over that tree in an upward and a downward pass, and sends the winning disparity of
every pixel with a confidence margin. It is one flat block in ASAP7 at 891 MHz, with about 50,000 placed cells
and 13 SRAM macros, and it sits between the matching-cost block and the left-right check, two per chip.

![Placed layout](runs/placed_5238331.png)

The picture shows the placed design of commit `5238331` (`make ci`, drawn by `scripts/layout_view.py`): the
macro row along the south edge in the order of the data flow, the logic band along the north edge and the lane
logic in the channels that the macro pins face, under the M5 to M7 supply straps.

**Status: not signed off.** The design is placed, not yet routed, and no whole sign-off has run. The figures
below come from the landing checks (`make ci`) run on a clean clone of commit `5238331`, except where the table
names another run.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 891 MHz (1.122 ns) at SS, 0.63 V, 100 C | +39.2 ps worst setup slack after placement, with scan, ideal clocks, 5% OCV (estimate) | `make ci`, 5238331 |
| Cycles per pixel | 12 | 12 | bench `workload`, 5238331 |
| Tile latency from the last cost beat | at most 1,088 cycles, fixed | 1,047, spread 0 | bench `workload`, 5238331 |
| Tree builder worst case | stated in the specification | 2,558 cycles (B_MAX), measured on the worst tile | bench `builder_worst`, 5238331 |
| Coverage of lines and branches | 90% | passes | sign-off coverage check on the RTL of a06350e |
| Mutants | 85% of 30, 70% of 20 in control | passes, with survivors listed in `runs/` | `make ci`, 5238331 |
| Equivalence | placed netlist equal to the RTL | proved | `make ci`, 5238331 |
| Placed cells | about 50,000 | 45,742 (no taps or macros), 5,707 taps, 13 macros | `make ci`, 5238331 |
| Outline | near 2.5:1, 47% at the start | 364.18 x 145.53 um (2.50:1), 47.0% at the start, 47.3% placed | `make ci`, 5238331 |
| SLVT share | at most 32% of cells | under 5% | `make ci`, 5238331 |
| Setup and hold, every mode and corner | no negative slack, extracted | not run (no clock tree or routing yet) | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `tree_aggregator` is the top |
| `tb/` | self-checking top-level testbench and the SRAM simulation models |
| `model/` | bit-exact reference model in Python and the generator of `tests/cases/` |
| `tests/` | generated cases, unit testbenches and the four-state reset check |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, pins, power grid, scan and placement scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `scripts/` | own checks: floorplan and scan targets, SLVT share, layout picture |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The test command is `make ci`. It runs the reference model's checks, the bench and mutants through sign-off,
synthesis, floorplan and placement, the floorplan and scan check, the equivalence check of the placed netlist
against the RTL, the early sign-off on the placed design, the SLVT share and the four-state reset check.

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, OpenROAD and the ORFS ASAP7 platform in `$FLOW_HOME`, Verilator, Python 3
with NumPy, and Tcl.

## Closed and open

Closed:
- Specification, interface, design review and integration notes (`doc/`).
- Bit-exact reference model with its own checks, and the generated cases.
- Full RTL at L = 8 with all 13 macros; the bench's twelve runs pass, with 12 cycles per pixel and a fixed
  latency of 1,047 cycles.
- Constraints for both modes, synthesis, equivalence of the synthesized netlist, and placement on the designed
  floorplan with scan, within the period at SS before the clock tree.

Open:
- Clock tree, routing, GDS and the whole sign-off; the scan shift simulation and the clock slew, skew and
  insertion delay scripts; the formal property that no saturation clip can rise.
- The locked limits give `cells = 100000` as the planned size, twice the requirements' 50,000 placed cells. The
  limit is kept as locked and the item stands in `signoff/pending`; the design is held to the requirements'
  figure.
- ECO A and ECO B, and the hand-off views.
