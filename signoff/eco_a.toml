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
# The 30 tie-low cells of the weighted products' rounding inputs, removed where tie-high cells take their place
except = [
  "u_aggregation_core.u_downward_pass.g_lane[0].u_lane.u_product._481__9",
  "u_aggregation_core.u_downward_pass.g_lane[0].u_lane.u_share._498__10",
  "u_aggregation_core.u_downward_pass.g_lane[0].u_lane.u_share._558__11",
  "u_aggregation_core.u_downward_pass.g_lane[1].u_lane.u_product._481__12",
  "u_aggregation_core.u_downward_pass.g_lane[1].u_lane.u_share._491__13",
  "u_aggregation_core.u_downward_pass.g_lane[1].u_lane.u_share._524__14",
  "u_aggregation_core.u_downward_pass.g_lane[2].u_lane.u_product._428__15",
  "u_aggregation_core.u_downward_pass.g_lane[2].u_lane.u_share._479__16",
  "u_aggregation_core.u_downward_pass.g_lane[3].u_lane.u_product._439__17",
  "u_aggregation_core.u_downward_pass.g_lane[3].u_lane.u_share._507__18",
  "u_aggregation_core.u_downward_pass.g_lane[3].u_lane.u_share._540__19",
  "u_aggregation_core.u_downward_pass.g_lane[4].u_lane.u_product._467__20",
  "u_aggregation_core.u_downward_pass.g_lane[4].u_lane.u_share._529__21",
  "u_aggregation_core.u_downward_pass.g_lane[4].u_lane.u_share._536__22",
  "u_aggregation_core.u_downward_pass.g_lane[5].u_lane.u_product._449__23",
  "u_aggregation_core.u_downward_pass.g_lane[5].u_lane.u_share._507__24",
  "u_aggregation_core.u_downward_pass.g_lane[5].u_lane.u_share._554__25",
  "u_aggregation_core.u_downward_pass.g_lane[6].u_lane.u_product._440__26",
  "u_aggregation_core.u_downward_pass.g_lane[6].u_lane.u_share._530__27",
  "u_aggregation_core.u_downward_pass.g_lane[6].u_lane.u_share._541__28",
  "u_aggregation_core.u_downward_pass.g_lane[7].u_lane.u_product._477__29",
  "u_aggregation_core.u_downward_pass.g_lane[7].u_lane.u_share._491__30",
  "u_aggregation_core.u_upward_pass.g_lane[0].u_lane.u_product._484__31",
  "u_aggregation_core.u_upward_pass.g_lane[1].u_lane.u_product._445__32",
  "u_aggregation_core.u_upward_pass.g_lane[2].u_lane.u_product._482__33",
  "u_aggregation_core.u_upward_pass.g_lane[3].u_lane.u_product._451__34",
  "u_aggregation_core.u_upward_pass.g_lane[4].u_lane.u_product._446__35",
  "u_aggregation_core.u_upward_pass.g_lane[5].u_lane.u_product._490__36",
  "u_aggregation_core.u_upward_pass.g_lane[6].u_lane.u_product._445__37",
  "u_aggregation_core.u_upward_pass.g_lane[7].u_lane.u_product._489__38",
]
reason = "the ECO changes logic on the routed base; ports, pins and their order, the outline, the clock tree and the place of every start cell stay as routed. The excepted cells are the 30 tie-low cells of the rounding inputs, each replaced by a new tie-high cell; none is a macro, tap, end cap or clock-tree cell. The power grid is held by the project's own grid check"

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
