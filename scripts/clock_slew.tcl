# Slew at every pin of the clock networks against the SDC's clock-path limit, in one mode at one corner

source [file join [file dirname [info script]] clock_session.tcl]

set mode $::env(CLOCK_MODE)
set tighter ""
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] && $::env(CLOCK_SLEW_LIMIT_PS) ne ""} {
    set tighter [expr {$::env(CLOCK_SLEW_LIMIT_PS) * 1e-12}]
}

# Worst rise or fall slew of each pin
set failures 0
dict for {name pins} $clock_pins {
    if {![dict exists $clock_path_limits $name]} {
        error "clock $name: the SDC sets no clock-path slew limit"
    }
    set limit [dict get $clock_path_limits $name]
    if {$tighter ne "" && $tighter < $limit} {
        set limit $tighter
    }

    set slews {}
    foreach pin $pins {
        set worst 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set worst [expr {max($worst, [$vertex slew $edge max])}]
            }
        }
        if {$worst <= 0.0} {
            error "clock $name: no slew at [get_full_name $pin]"
        }
        lappend slews [list $worst [get_full_name $pin] [get_property [$pin instance] ref_name]]
    }
    if {![llength $slews]} {
        error "clock $name: no pin checked"
    }
    set slews [lsort -real -decreasing -index 0 $slews]

    set over [lmap entry $slews { if {[lindex $entry 0] > $limit} { set entry } else continue }]
    lassign [lindex $slews 0] worst_slew worst_pin worst_cell
    puts [format "clock slew %s %s %s: %d pins, worst %.1f ps at %s (%s), limit %.1f ps, %d over" \
        $mode $corner $name [llength $slews] [expr {$worst_slew * 1e12}] $worst_pin $worst_cell \
        [expr {$limit * 1e12}] [llength $over]]

    # Worst pins, and every pin over the limit
    foreach entry [lrange $slews 0 9] {
        lassign $entry slew pin cell
        puts [format "  %7.1f ps  %-12s %s" [expr {$slew * 1e12}] $cell $pin]
    }
    foreach entry [lrange $over 10 end] {
        lassign $entry slew pin cell
        puts [format "  %7.1f ps  %-12s %s" [expr {$slew * 1e12}] $cell $pin]
    }
    incr failures [llength $over]
}

if {$failures} {
    puts "clock slew $mode $corner: FAIL, $failures pins over the clock-path limit"
    exit 1
}
puts "clock slew $mode $corner: PASS"
