# ECO B: sticky saturation status, as a script on ECO A's routed database
# The patched copy of the sources and its synthesis are made by make eco-b-source eco-b-synth.
design = "build/eco/b/src/design.json"

[files]
synth = "build/eco/b/syn/tree_aggregator.v"
def = "build/flow/results/asap7/tree_aggregator/eco_b/6_final.def"
gds = "build/flow/results/asap7/tree_aggregator/eco_b/6_final.gds"

# Frozen since ECO A's routed layout
[frozen]
start = "build/flow/results/asap7/tree_aggregator/eco_a/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The 15 new flops are new sinks of existing leaves (clknet_leaf_18, 19, 20, 30 and 48 of clk, clknet_leaf_1 of
# pclk); no buffer of either tree is added, moved or resized. One chain end moves.
except = [
  "u_aggregation_core.u_upward_pass.cost_clip_stage[0]*",
  "u_aggregation_core.u_upward_pass.cost_clip_stage[1]*",
  "u_saturation_status.upward_flag*",
  "u_saturation_status.downward_flag*",
  "u_saturation_status.clear_request*",
  "u_saturation_status.clear_request_delayed*",
  "u_saturation_status.saturation*",
  "u_saturation_status.u_clear_sync.stages[0]*",
  "u_saturation_status.u_clear_sync.stages[1]*",
  "u_saturation_status.u_upward_flag_sync.stages[0]*",
  "u_saturation_status.u_upward_flag_sync.stages[1]*",
  "u_saturation_status.u_downward_flag_sync.stages[0]*",
  "u_saturation_status.u_downward_flag_sync.stages[1]*",
  "u_saturation_status.u_clear_acknowledge_sync.stages[0]*",
  "u_saturation_status.u_clear_acknowledge_sync.stages[1]*",
]
reason = "the ECO adds logic on ECO A's routed database; ports, pins and their order, the outline, the clock tree and the place of every start cell stay as routed. The excepted flops are the ECO's new flops, which join existing clock leaves as sinks. The power grid is held by the project's own grid check"

# Frozen power grid
# The grid shares M1, M2 and M5 to M7 with signal wiring, so a frozen layer list cannot hold it. make grid-frozen
# compares the VDD and VSS special wires and vias of the start and final DEF, and must fail on a start DEF with
# one M7 strap moved.
[[fault]]
name = "moved_strap"
build = "python3 tests/faults/move_strap.py build/flow/results/asap7/tree_aggregator/eco_a/6_final.def"
command = "make --no-print-directory grid-frozen REVISION=eco_b"
says = "grid frozen: FAIL"
needs = ["build/flow/results/asap7/tree_aggregator/eco_a/6_final.def", "build/flow/results/asap7/tree_aggregator/eco_b/6_final.def"]

# Instances added, resized and moved, at most 600 for the ECO
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_resized + cells_moved"
max = 600

# Crossings of the saturation status
[[crossing]]
scheme = "synchroniser"
from = ["u_saturation_status.upward_flag", "u_saturation_status.downward_flag", "u_saturation_status.clear_request", "u_saturation_status.u_clear_sync.stages[1]"]
reason = "each pass's held saturation flag, the clear request, and the synchronized request returned as the acknowledge, each a single register into a two-flop synchronizer"

# Saturation seen by the design's own bench
# The apb run names the upward accumulator's memory for a read fault, without which SATURATION never sets and the
# run fails. The fault must catch a plusarg that names no memory.
[[fault]]
name = "fault_names_no_memory"
build = "sed -i 's/+sram_fault=u_upward_accum/+sram_fault=u_no_such_memory/' build/eco/b/src/design.json"
fails = "bench"

[vars]
macro_models = "build/eco/b/src/tb/sram"
