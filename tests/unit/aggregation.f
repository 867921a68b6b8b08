rtl/saturating_adder.sv
rtl/weighted_product.sv
rtl/similarity_lookup.sv
rtl/winner_merge.sv
rtl/upward_lane.sv
rtl/downward_lane.sv
rtl/upward_pass.sv
rtl/downward_pass.sv
rtl/winner_select.sv
rtl/disparity_output.sv
rtl/cost_input.sv
rtl/sequencer.sv
rtl/aggregation_core.sv
rtl/clock_gate.sv
rtl/raw_cost_memory.sv
rtl/result_memory.sv
rtl/winner_memory.sv
rtl/tree_order_memory.sv
tb/sram/fakeram_256x128.v
tb/sram/fakeram7_256x256.v
tb/sram/fakeram_256x64.v
tb/sram/fakeram7_256x32.v
tests/unit/clock_gate_cell.sv
tests/unit/aggregation_tb.sv
