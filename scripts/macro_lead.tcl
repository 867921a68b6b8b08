# Macro clock lead over the registers that drive each macro, and hold at the macro inputs

source [file join [file dirname [info script]] clock_session.tcl]
source [file join [file dirname [info script]] macro_gates.tcl]

set mode $::env(CLOCK_MODE)
set label "macro lead $mode $corner"

# The layout stages choose each macro's tap for this lead at SS with estimated wires, late clock against
# late clock. The final layout's wires and the repairs after the tree move the arrivals, so the check
# allows a tolerance below it.
set required $::env(MACRO_LEAD_PS)
set tolerance $::env(MACRO_LEAD_TOLERANCE_PS)
set lead_corner SS

proc arrival {pin kind} {
    set value [get_property $pin $kind]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set failures {}
set rows {}
set smallest ""
set worst_hold ""
foreach pin $macro_clock_pins {
    set pin_name [get_full_name $pin]
    set instance [$pin instance]

    # Inputs that this clock pin captures, by their Liberty checks against it
    set inputs {}
    foreach input [get_pins -of_objects $instance -filter "direction == input"] {
        if {[get_property [$input liberty_port] is_clock]} continue
        if {[llength [get_timing_edges -from $pin -to $input]]} {
            lappend inputs $input
        }
    }
    if {![llength $inputs]} {
        error "$pin_name: no input pin of [get_full_name $instance] is checked against it"
    }

    # Registers that drive those inputs
    set driver_late {}
    set driver_early {}
    set earliest_driver ""
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[$start is_top_level_port] || ![get_property $start is_register_clock]
                || [get_property [$start instance] is_memory]} continue
        set late [arrival $start arrival_max_rise]
        set early [arrival $start arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            lappend failures "$pin_name: driver [get_full_name $start] has no rising clock arrival"
            continue
        }
        if {![llength $driver_late] || $late < [tcl::mathfunc::min {*}$driver_late]} {
            set earliest_driver [get_full_name $start]
        }
        lappend driver_late $late
        lappend driver_early $early
    }
    set clock_late [arrival $pin arrival_max_rise]
    set clock_early [arrival $pin arrival_min_rise]
    if {$clock_late eq ""} {
        lappend failures "$pin_name: no rising clock arrival"
        continue
    }
    if {![llength $driver_late]} {
        lappend failures "$pin_name: no register drives its inputs"
        continue
    }
    set first [tcl::mathfunc::min {*}$driver_late]
    set last [tcl::mathfunc::max {*}$driver_late]
    set lead [expr {$first - $clock_late}]
    set hold_lead [expr {[tcl::mathfunc::min {*}$driver_early] - $clock_late}]
    if {$smallest eq "" || $lead < [lindex $smallest 0]} {
        set smallest [list $lead $pin_name]
    }
    if {$corner eq $lead_corner && $lead < $required - $tolerance} {
        lappend failures [format "%s: lead %.1f ps, below %.1f ps less %.1f ps" $pin_name $lead $required $tolerance]
    }

    # Worst hold path into the inputs
    set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        lappend failures "$pin_name: no hold path into its inputs"
        continue
    }
    set path [lindex $paths 0]
    foreach candidate $paths {
        if {[get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    set slack [get_property $path slack]
    set hold_end [get_full_name [get_property $path endpoint]]
    if {$worst_hold eq "" || $slack < [lindex $worst_hold 0]} {
        set worst_hold [list $slack $hold_end [get_full_name [get_property $path startpoint]]]
    }
    if {$slack < 0} {
        lappend failures [format "%s: hold slack %.1f ps at %s" $pin_name $slack $hold_end]
    }

    set gate -
    foreach entry $macro_gates {
        if {[dict get $entry pin] eq $pin_name} {
            set gate [dict get $entry gate]
        }
    }
    lappend rows [list $pin_name $clock_early $clock_late [llength $driver_late] $first $last $lead $hold_lead \
        $slack $earliest_driver $gate]
}

# One line a macro clock pin
# Arrivals are of the rising edge in ps. The lead is the earliest driver's late clock less the pin's late
# clock, as the layout stages choose it; hold compares the earliest early clock with the pin's late one.
puts [format "%s %-32s %7s %7s %7s %7s %7s %7s %7s %7s" $label "macro clock pin" early late drivers first last \
    lead "hold lead" "hold"]
foreach row $rows {
    lassign $row pin_name clock_early clock_late count first last lead hold_lead slack earliest_driver gate
    puts [format "%s %-32s %7.1f %7.1f %7d %7.1f %7.1f %7.1f %7.1f %7.1f" $label $pin_name $clock_early $clock_late \
        $count $first $last $lead $hold_lead $slack]
    puts "    gate $gate, earliest driver $earliest_driver"
}

if {![llength $rows]} {
    lappend failures "no macro clock pin was timed"
} else {
    if {$corner eq $lead_corner} {
        set verdict [format "required %.1f ps less a tolerance of %.1f ps" $required $tolerance]
    } else {
        set verdict "not checked at this corner"
    }
    puts [format "%s: %d macro clock pins, smallest lead %.1f ps at %s, %s" $label [llength $rows] {*}$smallest $verdict]
    puts [format "%s: worst hold slack at the macro inputs %.1f ps, %s to %s" $label {*}[lrange $worst_hold 0 0] \
        [lindex $worst_hold 2] [lindex $worst_hold 1]]
}
foreach failure $failures {
    puts "$label: $failure"
}
if {[llength $failures]} {
    puts "$label: FAIL"
    exit 1
}
puts "$label: PASS"
