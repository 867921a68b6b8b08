# Compact derivative: ECO C's function, with ECO A, B and C folded in through their patches, laid out from its own
# synthesis by the base's flow in the compact outline (make compact). The patched copy of the sources is made by
# make eco-c-source.
include = [
    "signoff/tree_aggregator_compact.limits.toml", "signoff/feed_points_compact.toml", "signoff/common.toml",
]
name = "tree_aggregator_compact"
patience = 3
design = "build/eco/compact/src/design.json"

[vars]
macro_models = "build/eco/compact/src/tb/sram"

[files]
synth = "build/compact/syn/tree_aggregator.v"
def = "build/flow/results/asap7/tree_aggregator/compact/6_final.def"
gds = "build/flow/results/asap7/tree_aggregator/compact/6_final.gds"

# Crossings of the saturation status, as in ECO B
[[crossing]]
scheme = "synchroniser"
from = ["u_saturation_status.upward_flag", "u_saturation_status.downward_flag", "u_saturation_status.clear_request", "u_saturation_status.u_clear_sync.stages[1]"]
reason = "each pass's held saturation flag, the clear request, and the synchronized request returned as the acknowledge, each a single register into a two-flop synchronizer"

# Crossing of ROUNDING, as in ECO C, under the RTL's names
[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.rounding"]
to = ["u_table_crossing.pending_rounding"]
reason = "ROUNDING changes only with a commit and stays still from the commit write until the acknowledge returns, and the pending rounding loads it only on the synchronized request, with the same enable as the pending table"

# Saturation seen by the design's own bench, as in ECO B
[[fault]]
name = "fault_names_no_memory"
build = "sed -i 's/+sram_fault=u_upward_accum/+sram_fault=u_no_such_memory/' build/eco/compact/src/design.json"
fails = "bench"

# Compact outline within its area cap, held by the project's own floorplan check
[[fault]]
name = "bad_outline"
build = "python3 tests/faults/bad_outline.py build/flow/results/asap7/tree_aggregator/compact/6_final.def"
command = "make --no-print-directory flow-check FLOW_VARIANT=compact FLOW_CHECK_DEF=build/flow/results/asap7/tree_aggregator/compact/6_final.def"
says = "FAIL: die area"
needs = ["build/flow/results/asap7/tree_aggregator/compact/2_floorplan.def", "build/flow/results/asap7/tree_aggregator/compact/6_final.def"]
