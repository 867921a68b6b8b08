# Placement checks: macros, supplies and constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set faults {}

# Macros
# Each lies fixed inside the core, on the manufacturing grid, facing east or west, and apart from the others.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" \
      && [$inst getPlacementStatus] ne "COVER" && [$inst getPlacementStatus] ne "FIXED"} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supplies
# Every supply pin of every instance is on a net of its kind. Once cells sit in rows, each supply net
# must also be one connected grid that reaches every cell and macro.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# The flow sources this file from source_step_tcl, whose last argument names the step.
set step [lindex [info level 1] end]
set grid_options [expr {$step eq "DETAIL_PLACE" ? {} : {-floorplanning}}]
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name {*}$grid_options} message]} {
    lappend faults "supply net $net_name: $message"
  }
}

# Constraints
# No endpoint is left without a constraint or clock, and no loop is cut by the timer's choice.
set report [file join $::env(REPORTS_DIR) constraint_checks.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set text [read $channel]
close $channel
if {[string match *Warning* $text]} {
  lappend faults "constraint checks:\n$text"
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "Placement check: $fault"
  }
  utl::error FLW 930 "[llength $faults] placement checks failed."
}
puts "Placement checks after [string tolower $step] passed: [llength $macros] macros, supplies, constraints"
