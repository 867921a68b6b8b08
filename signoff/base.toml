# Base revision: the frozen RTL and the flow's routed layout
design = "design.json"

[files]
synth = "build/syn/tree_aggregator.v"
def = "build/flow/results/asap7/tree_aggregator/base/6_final.def"
gds = "build/flow/results/asap7/tree_aggregator/base/6_final.gds"

# Macros: the kit's views with our own simulation models, since the shipped
# models OR their writes and the register file's has the wrong ports
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/sram/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]
