# Timing, clock tree and cell summary of the current stage: source with summary_name set

set summary [open [file join $::env(REPORTS_DIR) ${summary_name}_summary.txt] w]

# Worst and total slack of each check at each corner
foreach {check corner} {max slow min slow min fast} {
  set ends [find_timing_paths -path_delay $check -corner $corner -sort_by_slack -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  set worst [find_timing_paths -path_delay $check -corner $corner -sort_by_slack -group_path_count 1]
  set worst_slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  puts $summary [format "%-5s %-4s worst %8.1f ps  total %10.1f ps  failing %6d" $name $corner \
      $worst_slack $total [llength $ends]]
}

# Clock tree
foreach corner {slow fast} {
  puts $summary "clock latency and skew at $corner"
  with_output_to_variable text [list report_clock_latency -corner $corner -digits 1]
  puts $summary [string trim $text]
  with_output_to_variable text [list report_clock_skew -setup -corner $corner -digits 1]
  puts $summary [string trim $text]
}
with_output_to_variable text [list report_check_types -max_slew -violators -corner slow -digits 1]
puts $summary "slew limits broken at slow: [regexp -all -line {VIOLATED} $text]"

# Cells
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set kind physical
  } elseif {[regexp {^(SDF|DFF|ASYNC)} $name]} {
    set kind flop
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
dict for {kind count} $counts {
  puts $summary [format "cells %-10s %7d" $kind $count]
}
close $summary
puts "Summary written to [file join $::env(REPORTS_DIR) ${summary_name}_summary.txt]"
