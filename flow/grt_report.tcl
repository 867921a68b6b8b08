# Timing after global route, by the routes' parasitics

estimate_parasitics -global_routing
set summary_name grt
source [file join [file dirname [info script]] timing_summary.tcl]
