# Layout: the functional constraints with the shift mode's hold paths added

# The layout is timed and repaired in this one mode, so it holds the hold paths of both sign-off modes.
# It differs from the functional mode in three places. scan_en is free, so hold repair sees the shift
# paths from each scan flop to the next. scan_mode is free, so the reset bypass of each synchronizer
# carries its pin's paths. The reset pins keep their hold and removal checks, which shift mode times,
# since there they are plain inputs on their clocks. Setup stays the functional mode's, the tighter one.

set constraints_dir [file dirname [info script]]

# Core clock, 891 MHz
create_clock -name clk -period 1122 [get_ports clk]

# APB clock, 100 MHz, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]

source [file join $constraints_dir tree_aggregator_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Cost stream
set_input_delay {*}$core -max 450 [get_ports {cost_valid cost_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cost_valid cost_data[*]}]
set_output_delay {*}$core -max 450 [get_ports cost_ready]
set_output_delay {*}$core -min 0 [get_ports cost_ready]

# Luma stream
set_input_delay {*}$core -max 560 [get_ports {luma_valid luma_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {luma_valid luma_data[*]}]
set_output_delay {*}$core -max 450 [get_ports luma_ready]
set_output_delay {*}$core -min 0 [get_ports luma_ready]

# Disparity stream
set_output_delay {*}$core -max 450 [get_ports {disp_valid disp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {disp_valid disp_data[*]}]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains
set_input_delay {*}$core -max 450 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 450 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb -max 4500 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# Scan enable
# As in shift mode it changes right after the clock edge at the clk registers, and it reaches the pclk
# flops across the clocks' bound. A core period is less than the 5.5 ns that shift mode leaves it, so its
# buffer tree is built for more than sign-off asks.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Test mode
# It holds one value in each sign-off mode and is timed here like scan_en, which also gives the clock
# gates' test inputs a check. Its paths into the pclk domain go through the APB reset bypass to
# apb_pready, which the bound between the clocks could never meet against the 4.5 ns output budget, so
# they are cut.
set_input_delay {*}$core -max 0 [get_ports scan_mode]
set_input_delay {*}$core -min 0 [get_ports scan_mode]
set_false_path -from [get_ports scan_mode] -to [get_clocks pclk]

# Crossings between clk and pclk
set_max_delay 1122 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1122 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Reset pins
# Setup keeps the functional bound of one core period. Hold and removal count from the clock edge, as in
# shift mode, where each pin is an input on its own clock and, through the bypass, a data input of the
# flops that it resets.
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 0 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]
set_max_delay 1122 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# presetn also resets the APB master, which samples nothing while it is low (as in functional mode).
set_false_path -from [get_ports presetn] -to [get_ports apb_pready]
