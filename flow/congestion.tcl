# Trial global route of the placed design, for the congestion estimate

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set report_file $::env(REPORTS_DIR)/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $report_file -verbose
