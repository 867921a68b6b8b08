# After the first global placement: spare cells, the rounding clones of a level that has them
# (ROUNDING_CLONES = 1), then the scan chains, which take in the spare flops and the clones

source [file join [file dirname [info script]] spare_cells.tcl]
if {[info exists ::env(ROUNDING_CLONES)] && $::env(ROUNDING_CLONES)} {
  source [file join [file dirname [info script]] rounding_clones.tcl]
}
source [file join [file dirname [info script]] scan_stitch.tcl]
