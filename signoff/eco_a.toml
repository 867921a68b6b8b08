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

# Macros: the kit's views with the patched copy's simulation models, since the shipped
# models OR their writes and the register file's has the wrong ports
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/a/src/tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/a/src/tb/sram/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/a/src/tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/a/src/tb/sram/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/a/src/tb/sram/fakeram_256x64.v"]
