rtl/luma_input.sv
rtl/bucket_reader.sv
rtl/union_find_unit.sv
rtl/breadth_first_walk.sv
rtl/tree_builder.sv
rtl/clock_gate.sv
rtl/edge_list_memory.sv
rtl/union_find_memory.sv
rtl/tree_order_memory.sv
tb/sram/fakeram7_256x32.v
tb/sram/fakeregfile_64x64.v
tests/unit/icg_cell_model.sv
tests/unit/tree_builder_tb.sv
