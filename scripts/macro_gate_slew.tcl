# Slew at the macro clock gates, their buffers, feeders and macro pins, in one mode at one corner

source [file join [file dirname [info script]] clock_session.tcl]
source [file join [file dirname [info script]] macro_gates.tcl]

set mode $::env(CLOCK_MODE)
set tighter ""
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] && $::env(CLOCK_SLEW_LIMIT_PS) ne ""} {
    set tighter $::env(CLOCK_SLEW_LIMIT_PS)
}
set label "gate slew $mode $corner"

set on_clock [dict create]
dict for {name pins} $clock_pins {
    foreach pin $pins {
        dict set on_clock [get_full_name $pin] $name
    }
}

# Rise and fall slew of a pin in ps, empty where the timer has none
# In shift mode the gates pass no rising arrival, but the delay calculator still gives their outputs a rising
# slew from the cell's rise arc, with the slew at its clock input and its load.
proc pin_slews {pin} {
    set slews {}
    foreach edge {rise fall} {
        set worst ""
        foreach vertex [$pin vertices] {
            set slew [$vertex slew $edge max]
            if {$slew > 0.0 && $slew < 1e-6 && ($worst eq "" || $slew > $worst)} {
                set worst $slew
            }
        }
        lappend slews [expr {$worst eq "" ? "" : $worst * 1e12}]
    }
    return $slews
}

proc cell_pins {name} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[$pin is_driver] || [$pin is_load]} {
            lappend pins $pin
        }
    }
    return $pins
}

set failures $macro_gate_faults
set rows {}
set worst_pin {0.0 - - -}
set feeder_count 0
set buffer_count 0
set no_rise 0
foreach entry $macro_gates {
    set gate [dict get $entry gate]
    set macro_pin [dict get $entry pin]
    incr feeder_count [llength [dict get $entry feeders]]
    incr buffer_count [llength [dict get $entry buffers]]

    # Clock of the gate, and its limit
    set clock_input [get_full_name [get_pins $gate/CLK]]
    if {![dict exists $on_clock $clock_input]} {
        lappend failures "gate $gate: its clock pin $clock_input is on no clock network"
        continue
    }
    set clock [dict get $on_clock $clock_input]
    if {![dict exists $clock_path_limits $clock]} {
        error "clock $clock: the SDC sets no clock-path slew limit"
    }
    set limit [expr {[dict get $clock_path_limits $clock] * 1e12}]
    if {$tighter ne "" && $tighter < $limit} {
        set limit $tighter
    }

    # A gate without a rising arrival is expected only in shift mode, where its test enable is 1.
    set rising [get_property [get_pins $gate/GCLK] arrival_max_rise]
    if {![string is double -strict $rising] || abs($rising) > 1e6} {
        incr no_rise
        if {$mode ne "shift"} {
            lappend failures "gate $gate: no rising edge passes it"
        }
    }

    # Every pin from the tap to the macro, by role
    set roles {}
    foreach feeder [dict get $entry feeders] {
        foreach pin [cell_pins $feeder] {
            lappend roles feeders $pin
        }
    }
    lappend roles "gate CLK" [get_pins $gate/CLK] "gate GCLK" [get_pins $gate/GCLK]
    foreach buffer [dict get $entry buffers] {
        foreach pin [cell_pins $buffer] {
            lappend roles [expr {[$pin is_driver] ? "buffer out" : "buffer in"}] $pin
        }
    }
    lappend roles pin [get_pins $macro_pin]

    set worst [dict create]
    set details {}
    foreach {role pin} $roles {
        set name [get_full_name $pin]
        if {![dict exists $on_clock $name]} {
            lappend failures "$name ($role of $gate) is not on the clock network"
            continue
        }
        lassign [pin_slews $pin] rise fall
        if {$rise eq "" || $fall eq ""} {
            lappend failures "$name ($role of $gate) has no [expr {$rise eq "" ? "rising" : "falling"}] slew"
            continue
        }
        set slew [expr {max($rise, $fall)}]
        set cell [get_property [$pin instance] ref_name]
        lappend details [format "    %7.1f ps  rise %5.1f  fall %5.1f  %-12s %-20s %s" $slew $rise $fall $role \
            $cell $name]
        if {![dict exists $worst $role] || $slew > [dict get $worst $role]} {
            dict set worst $role $slew
        }
        if {$slew > [lindex $worst_pin 0]} {
            set worst_pin [list $slew $name $cell $limit]
        }
        if {$slew > $limit} {
            lappend failures [format "%s (%s of %s) %.1f ps, over the limit of %.1f ps" $name $role $gate \
                $slew $limit]
        }
    }

    set shown {}
    foreach role {feeders "gate CLK" "gate GCLK" "buffer in" "buffer out" pin} {
        lappend shown [expr {[dict exists $worst $role] ? [format %.1f [dict get $worst $role]] : "-"}]
    }
    lappend rows [list $gate [llength [dict get $entry feeders]] {*}$shown [dict get $entry buffers] \
        [dict get $entry tap] $details]
}

# One line a gate, in ps: the number of feeders and their worst slew, the gate's clock input and output, the
# buffer's input and output, and the macro pin
puts [format "%s: %d macro clock pins, %d gates, %d buffers, %d feeders" $label \
    [llength $macro_clock_pins] [dict size $macro_gate_pins] $buffer_count $feeder_count]
puts [format "%s %-40s %8s %7s %7s %7s %7s %7s %7s" $label gate feeders feed CLK GCLK "buf A" "buf Y" pin]
foreach row $rows {
    lassign $row gate count feeder clock_in clock_out buffer_in buffer_out pin buffers tap details
    puts [format "%s %-40s %8d %7s %7s %7s %7s %7s %7s" $label $gate $count $feeder $clock_in $clock_out \
        $buffer_in $buffer_out $pin]
    puts "    buffer [join $buffers {, }], feeders from $tap"
    puts [join $details \n]
}
if {$mode eq "shift"} {
    puts "$label: $no_rise of [llength $rows] gates pass no rising arrival with the test enable at 1, so the\
        rising slews at their outputs and beyond are the delay calculator's, from each cell's rise arc with its\
        input slew and load"
}

if {![llength $macro_clock_pins]} {
    lappend failures "no macro clock pin in the netlist"
}
foreach pin $macro_clock_names {
    if {$pin ni [concat {*}[dict values $macro_gate_pins]]} {
        lappend failures "$pin: no macro gate found for it"
    }
}

lassign $worst_pin slew name cell limit
puts [format "%s: worst %.1f ps at %s (%s), limit %s ps, %d faults" $label $slew $name $cell \
    [expr {$limit eq "-" ? "-" : [format %.1f $limit]}] [llength $failures]]
foreach failure $failures {
    puts "$label: $failure"
}
if {[llength $failures]} {
    puts "$label: FAIL"
    exit 1
}
puts "$label: PASS"
