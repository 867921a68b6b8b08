# Setup repair after legalization, by estimated wires

# Global placement leaves some cells over the macros, most of them buffers that its timing mode put
# on long nets. Legalization moves them off by up to 30 um, which can cost a path 300 ps, so the
# paths are repaired once the cells sit in their rows.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement

source [file join [file dirname [info script]] place_checks.tcl]
