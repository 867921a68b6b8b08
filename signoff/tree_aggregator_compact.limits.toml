kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 3.0, fakeram_256x128 = 2.0, fakeram7_256x32 = 2.0, fakeregfile_64x64 = 2.0, fakeram_256x64 = 2.0 }
# Power is judged at the typical corner in functional mode, on the whole sustained workload
corner = "TT"
mode = "func"

[timing]
max_delay_ns = 1.122

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.122
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Stream, register and scan ports
[[timing.port]]
name = "cost_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "luma_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "disp_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Chip-level neighbours
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained workload
[[goal]]
figure = "bench_pixel_cycles"
max = 12.0

[[goal]]
figure = "bench_tile_latency_cycles"
max = 1088

[[goal]]
figure = "bench_tile_latency_spread"
max = 0

# Outline of the compact derivative: at most 85% of the base's 53,061 um2, about 56% at the start
[[goal]]
figure = "die_area_um2"
max = 45100

# Power of the next stepping: two blocks share 150 mW at the typical corner in the sustained workload
[[goal]]
figure = "power_mw"
max = 75.0
