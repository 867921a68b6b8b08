# Worst enable path of each macro clock gate, setup at its ENA pin, in one mode at one corner

source [file join [file dirname [info script]] clock_session.tcl]
source [file join [file dirname [info script]] macro_gates.tcl]

set mode $::env(CLOCK_MODE)
set label "gate enable $mode $corner"

proc ps {time} {
    return [format %.1f [sta::time_sta_ui $time]]
}

proc arrival {pin kind} {
    set value [get_property $pin $kind]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return "-"
    }
    return [format %.1f $value]
}

# Late clock at the register that launches a path, or "-" for a port
proc launch_clock {start} {
    if {[$start is_top_level_port]} {
        return "-"
    }
    foreach pin [get_pins -of_objects [$start instance]] {
        if {[get_property $pin is_register_clock]} {
            return [arrival $pin arrival_max_rise]
        }
    }
    return "-"
}

set failures $macro_gate_faults
set rows {}
set worst ""
foreach gate [lsort [dict keys $macro_gate_pins]] {
    set enable [get_pins $gate/ENA]
    set paths [find_timing_paths -path_delay max -to $enable -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        lappend failures "gate $gate: no setup path to its enable"
        continue
    }
    set path [lindex $paths 0]

    # Launch clock at the start register, capture clock at the gate, and the gate's setup from Liberty
    # The path's own figures are read before any pin's arrival, since that can free the path.
    set slack [sta::time_sta_ui [$path slack]]
    set figures [list [ps [$path data_arrival_time]] [ps [$path data_required_time]] [ps [$path target_clk_delay]] \
        [ps [$path margin]] [$path check_role]]
    set start_pin [get_property $path startpoint]
    set start [get_full_name $start_pin]
    lassign $figures arrival required capture setup role
    set macro_pin [lindex [dict get $macro_gate_pins $gate] 0]
    lappend rows [list $gate [format %.1f $slack] $arrival $required [launch_clock $start_pin] $capture $setup \
        [arrival [get_pins $macro_pin] arrival_max_rise] $role $start]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $gate $start]
    }
    if {$slack < 0} {
        lappend failures [format "gate %s: enable slack %.1f ps from %s" $gate $slack $start]
    }
    report_checks -path_delay max -to $enable -format full_clock_expanded -digits 1
}

# One line a gate: slack, data arrival and required time, launch and capture clock, the gate's setup, and
# the rising arrival at its macro pin, all in ps
puts [format "%s %-40s %7s %7s %7s %7s %7s %7s %7s" $label gate slack arrival required launch capture setup \
    "pin"]
foreach row $rows {
    lassign $row gate slack arrival required launch capture setup pin role start
    puts [format "%s %-40s %7s %7s %7s %7s %7s %7s %7s" $label $gate $slack $arrival $required $launch $capture \
        $setup $pin]
    puts "    $role check, from $start"
}

if {$mode eq "shift"} {
    puts "$label: with the test enable at 1 the timer checks each gate's setup arc that has no condition, at\
        the tester's period, and passes no rising edge to the macro pin"
}

if {![dict size $macro_gate_pins]} {
    lappend failures "no macro clock gate in the netlist"
}
if {[llength $rows]} {
    puts [format "%s: %d gates, worst slack %.1f ps at %s from %s" $label [llength $rows] {*}$worst]
}
foreach failure $failures {
    puts "$label: $failure"
}
if {[llength $failures]} {
    puts "$label: FAIL"
    exit 1
}
puts "$label: PASS"
