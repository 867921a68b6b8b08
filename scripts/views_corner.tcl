# Parasitics and timing model of a routed database at one corner

source [file join [file dirname [info script]] views_libraries.tcl]
read_db $::env(VIEWS_ODB)

# Parasitics
# The platform's rules hold one RC corner, so the three corners' files hold the same values.
# The extraction stops on an open or a short, and the flat check of the hand-off netlist finds a loaded
# net that the file misses.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# Functional constraints with the tree built
# The SDC is the functional one without its driving cells. The timing model would count an input's
# driver into every arc that starts at the pin, clocks included, and the chip drives the pins itself.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name tree_aggregator_$corner -cell_name tree_aggregator $::env(VIEWS_LIBERTY)
