# Scan shift mode

set constraints_dir [file dirname [info script]]

# Tester clocks, 100 MHz on both clock ports
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

source [file join $constraints_dir tree_aggregator_common.sdc]

# Test inputs
# The tester holds shift enable and test mode high for the whole shift: the chains are selected, both
# reset synchronizers are bypassed and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Ports on clk
# The tester drives and strobes every port at 4.5 ns. With the synchronizers bypassed, rst_n is a plain
# input on clk and presetn one on pclk.
set core_inputs [get_ports {rst_n cost_valid cost_data[*] luma_valid luma_data[*] scan_en scan_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cost_ready luma_ready disp_valid disp_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on pclk
set apb_inputs [get_ports {presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Crossings between clk and pclk
# The two tester clocks have no fixed phase. No chain crosses between them, and the functional
# crossings keep the bound of one core period that they have in functional mode, without hold.
set_max_delay 1122 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1122 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
