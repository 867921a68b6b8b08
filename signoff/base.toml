# Base revision: the frozen RTL and the flow's routed layout
design = "design.json"

[files]
synth = "build/syn/tree_aggregator.v"
def = "build/flow/results/asap7/tree_aggregator/base/6_final.def"
gds = "build/flow/results/asap7/tree_aggregator/base/6_final.gds"

[vars]
macro_models = "tb/sram"
