# Settings shared by every mode, sourced after the clocks are created

# Clock uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock slew
# Sign-off reads at most 60 ps at register clock pins at the typical corner, but the tree is built and
# repaired at SS. The clock buffers' output slew grows by a factor of 1.33 to 1.6 from TT to SS at leaf
# loads of 10 to 50 fF, so a limit of 70 ps met at SS leaves at most 53 ps from the cells at TT and about
# 7 ps for the wire part, which does not scale with the corner.
set_max_transition -clock_path 70 [all_clocks]

# Chip-level neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
