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
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO changes logic on the routed base; ports, pins and their order, the outline and the clock tree stay as routed"

# Instances added, resized and moved, at most 600 for the ECO
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_resized + cells_moved"
max = 600
