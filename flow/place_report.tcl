# Timing, area and cell counts of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/place_summary.txt w]

# Cells
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDFH* $name]} {
    set kind scan_flop
  } elseif {[regexp {^(DFF|ASYNC)} $name]} {
    set kind other_flop
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } elseif {[string match INV* $name]} {
    set kind inverter
  } else {
    set kind logic
  }
  dict incr counts $kind
}
set total 0
dict for {kind count} $counts {
  puts $report [format "cells %-12s %7d" $kind $count]
  if {$kind ne "macro" && $kind ne "tap"} {
    incr total $count
  }
}
puts $report [format "cells %-12s %7d" placed $total]

# Area
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $area / $core_area}]]

# Timing at the slow corner, by estimated wires
foreach clock {clk pclk} {
  set paths [find_timing_paths -path_delay max -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $paths] > 0} {
    puts $report [format "worst setup slack %-4s %8.1f ps" $clock [get_property [lindex $paths 0] slack]]
  }
}
puts $report [format "worst setup slack      %8.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report [format "total negative slack   %8.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $report [format "setup violations       %8d" [sta::endpoint_violation_count max]]
close $report

report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/place_paths.txt
