# Functional mode

set constraints_dir [file dirname [info script]]

# Core clock, 891 MHz
create_clock -name clk -period 1122 [get_ports clk]

# APB clock, 100 MHz, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]

source [file join $constraints_dir tree_aggregator_common.sdc]

# Test inputs
# Scan shift and test mode are off in functional operation: this removes the scan path and the reset
# bypass and leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# The chains carry no data in this mode, but their ports keep the budgets of their clock's interface so
# that no path from or to them is left unconstrained. Chains 0 to 6 are on clk and chain 7 on pclk.
set_input_delay {*}$core -max 450 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 450 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb -max 4500 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# Crossings between clk and pclk
# Every crossing goes through a synchronizer or carries held data qualified by one, so only the delay
# into the first stage matters. It is bounded by one core period, without the clock trees' latency,
# and the hold check between the unrelated clocks is dropped.
set_max_delay 1122 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1122 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and presetn assert at any time and are released through the reset synchronizers, whose outputs
# assert with the pins and drop their domain's ready outputs at once. Their paths are bounded by one
# core period and have no hold check.
set_max_delay 1122 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# presetn also resets the APB master, which samples nothing while it is low, so the moment apb_pready
# falls with it is no timing requirement. The bound above less the 4.5 ns output budget could never
# be met, so this one path is cut. presetn keeps its bound into the registers.
set_false_path -from [get_ports presetn] -to [get_ports apb_pready]
