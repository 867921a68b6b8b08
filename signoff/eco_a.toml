# ECO A: rounded weighted products, as a script on the base's routed database
# The patched copy of the sources and its synthesis are made by make eco-a-source eco-a-synth.
design = "build/eco/a/src/design.json"

[files]
synth = "build/eco/a/syn/tree_aggregator.v"
def = "build/flow/results/asap7/tree_aggregator/eco_a/6_final.def"
gds = "build/flow/results/asap7/tree_aggregator/eco_a/6_final.gds"

# Frozen since the base's routed layout
[frozen]
start = "build/flow/results/asap7/tree_aggregator/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The 24 tie-low cells of the weighted products' rounding inputs, removed where tie-high cells take their place
# (written by scripts/eco_a_except.py from the base's and ECO A's final DEFs)
except = [
  "u_aggregation_core.u_downward_pass.g_lane[0].u_lane.u_product._480__9",
  "u_aggregation_core.u_downward_pass.g_lane[0].u_lane.u_share._437__10",
  "u_aggregation_core.u_downward_pass.g_lane[1].u_lane.u_product._483__11",
  "u_aggregation_core.u_downward_pass.g_lane[1].u_lane.u_share._445__12",
  "u_aggregation_core.u_downward_pass.g_lane[2].u_lane.u_product._448__13",
  "u_aggregation_core.u_downward_pass.g_lane[2].u_lane.u_share._468__14",
  "u_aggregation_core.u_downward_pass.g_lane[3].u_lane.u_product._435__15",
  "u_aggregation_core.u_downward_pass.g_lane[3].u_lane.u_share._448__16",
  "u_aggregation_core.u_downward_pass.g_lane[4].u_lane.u_product._453__17",
  "u_aggregation_core.u_downward_pass.g_lane[4].u_lane.u_share._444__18",
  "u_aggregation_core.u_downward_pass.g_lane[5].u_lane.u_product._445__19",
  "u_aggregation_core.u_downward_pass.g_lane[5].u_lane.u_share._513__20",
  "u_aggregation_core.u_downward_pass.g_lane[6].u_lane.u_product._433__21",
  "u_aggregation_core.u_downward_pass.g_lane[6].u_lane.u_share._442__22",
  "u_aggregation_core.u_downward_pass.g_lane[7].u_lane.u_product._472__23",
  "u_aggregation_core.u_downward_pass.g_lane[7].u_lane.u_share._451__24",
  "u_aggregation_core.u_upward_pass.g_lane[0].u_lane.u_product._480__25",
  "u_aggregation_core.u_upward_pass.g_lane[1].u_lane.u_product._437__26",
  "u_aggregation_core.u_upward_pass.g_lane[2].u_lane.u_product._483__27",
  "u_aggregation_core.u_upward_pass.g_lane[3].u_lane.u_product._446__28",
  "u_aggregation_core.u_upward_pass.g_lane[4].u_lane.u_product._455__29",
  "u_aggregation_core.u_upward_pass.g_lane[5].u_lane.u_product._446__30",
  "u_aggregation_core.u_upward_pass.g_lane[6].u_lane.u_product._442__31",
  "u_aggregation_core.u_upward_pass.g_lane[7].u_lane.u_product._486__32",
]
reason = "the ECO changes logic on the routed base; ports, pins and their order, the outline, the clock tree and the place of every start cell stay as routed. The excepted cells are the 24 tie-low cells of the rounding inputs, each replaced by a new tie-high cell; none is a macro, tap, end cap or clock-tree cell. The power grid is held by the project's own grid check"

# Frozen power grid
# The grid shares M1, M2 and M5 to M7 with signal wiring, so a frozen layer list cannot hold it. make grid-frozen
# compares the VDD and VSS special wires and vias of the start and final DEF, and must fail on a start DEF with
# one M7 strap moved.
[[fault]]
name = "moved_strap"
build = "python3 tests/faults/move_strap.py build/flow/results/asap7/tree_aggregator/base/6_final.def"
command = "make --no-print-directory grid-frozen REVISION=eco_a"
says = "grid frozen: FAIL"
needs = ["build/flow/results/asap7/tree_aggregator/base/6_final.def", "build/flow/results/asap7/tree_aggregator/eco_a/6_final.def"]

# Instances added, resized and moved, at most 600 for the ECO
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_resized + cells_moved"
max = 600

[vars]
macro_models = "build/eco/a/src/tb/sram"
