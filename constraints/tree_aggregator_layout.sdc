# Layout: the functional mode with the scan enable left free

# The layout is timed and repaired in this one mode. With scan_en free, hold repair also sees the shift
# paths from each scan flop to the next, which the functional case analysis removes and sign-off times in
# the shift mode. Setup stays the functional mode's, which is the tighter one, since both clocks run at
# 100 MHz in shift. scan_mode stays at 0: in shift it only bypasses the reset synchronizers, whose paths
# from the reset pins have no hold check here, and opens the clock gates, which leaves the clock paths
# as they are.
source [file join [file dirname [info script]] tree_aggregator_func.sdc]

unset_case_analysis [get_ports scan_en]

# Scan enable
# As in shift mode, it changes right after the clock edge at the clk registers, and it reaches the pclk
# flops across the clocks' bound. A core period is less than the 5.5 ns that shift mode leaves it, so its
# buffer tree is built for more than sign-off asks.
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
