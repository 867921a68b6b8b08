# Timing repair behind the clock tree

source [file join [file dirname [info script]] cts_macro_attach.tcl]

# Port budgets
# The constraints count port delays from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Setup and hold at both corners
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
    source $::env(HOLD_REPAIR_TCL)
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set summary_name cts
source [file join [file dirname [info script]] timing_summary.tcl]
