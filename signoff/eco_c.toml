# ECO C: rounding selectable over APB, as a metal-only change on ECO B's routed database
# The patched copy of the sources and its synthesis are made by make eco-c-source eco-c-synth.
design = "build/eco/c/src/design.json"

[files]
synth = "build/eco/c/syn/tree_aggregator.v"
def = "build/flow/results/asap7/tree_aggregator/eco_c/6_final.def"
gds = "build/flow/results/asap7/tree_aggregator/eco_c/6_final.gds"

# Frozen since ECO B's routed layout
# Only wiring changes: spare cells and ECO A's tie cells are reconnected, and no cell is added, removed, moved
# or resized, so the base layers hold.
[frozen]
start = "build/flow/results/asap7/tree_aggregator/eco_b/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only change: every cell of ECO B's layout, fill included, keeps its master and place, and ports, pins, pin order, outline and clock tree stay as routed. The power grid is held by the project's own grid check"

# Frozen power grid
[[fault]]
name = "moved_strap"
build = "python3 tests/faults/move_strap.py build/flow/results/asap7/tree_aggregator/eco_b/6_final.def"
command = "make --no-print-directory grid-frozen REVISION=eco_c"
says = "grid frozen: FAIL"
needs = ["build/flow/results/asap7/tree_aggregator/eco_b/6_final.def", "build/flow/results/asap7/tree_aggregator/eco_c/6_final.def"]

# Instances added, resized and moved, at most 600 for the ECO
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_resized + cells_moved"
max = 600

# Crossings of the saturation status, as in ECO B
[[crossing]]
scheme = "synchroniser"
from = ["u_saturation_status.upward_flag", "u_saturation_status.downward_flag", "u_saturation_status.clear_request", "u_saturation_status.u_clear_sync.stages[1]"]
reason = "each pass's held saturation flag, the clear request, and the synchronized request returned as the acknowledge, each a single register into a two-flop synchronizer"

# Crossing of ROUNDING
# The spare flops that hold ROUNDING (pclk) and the pending rounding (clk) are named as the layout names them.
[[crossing]]
scheme = "qualified"
from = ["spare_12_flop_pclk"]
to = ["spare_9_flop_clk"]
reason = "ROUNDING changes only with a commit and stays still from the commit write until the acknowledge returns, and the pending rounding loads it only on the synchronized request, with the same enable as the pending table"

# Saturation seen by the design's own bench, as in ECO B
[[fault]]
name = "fault_names_no_memory"
build = "sed -i 's/+sram_fault=u_upward_accum/+sram_fault=u_no_such_memory/' build/eco/c/src/design.json"
fails = "bench"

[vars]
macro_models = "build/eco/c/src/tb/sram"
