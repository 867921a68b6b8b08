# Clock insertion delay and skew at the register and macro clock pins, in one mode at one corner

source [file join [file dirname [info script]] clock_session.tcl]

set mode $::env(CLOCK_MODE)
set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock_pins $pin 1
}

# Arrival of the clock's rising edge at the ends of its network, midway between early and late
# The tree holds buffers and clock gates only, so a rising edge reaches every pin as a rising edge.
dict for {name pins} $clock_pins {
    set clock [get_clocks $name]
    set edge_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set arrivals [dict create register {} macro {} other {}]
    foreach pin $pins {
        if {![$pin is_load] || [$pin is_top_level_port]} continue
        set instance [$pin instance]
        set inner 0
        foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set inner 1
            }
        }
        if {$inner} continue

        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
            error "clock $name: no arrival of the rising edge at [get_full_name $pin] ($early, $late)"
        }
        set arrival [expr {($early + $late) / 2.0 - $edge_time}]
        if {[get_property $instance is_memory]} {
            set kind macro
        } elseif {[dict exists $register_clock_pins $pin]} {
            set kind register
        } else {
            set kind other
        }
        dict lappend arrivals $kind [list $arrival [get_full_name $pin]]
    }
    if {![llength [dict get $arrivals register]]} {
        error "clock $name: no register clock pin found"
    }

    foreach kind {register macro other} {
        set entries [lsort -real -index 0 [dict get $arrivals $kind]]
        if {![llength $entries]} continue
        set times [lmap entry $entries { lindex $entry 0 }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set first [lindex $times 0]
        set last [lindex $times end]
        if {$kind eq "register"} {
            set register_mean $mean
            puts [format "clock skew %s %s %s: %d register pins, arrival mean %.1f ps, min %.1f ps, max %.1f ps, skew %.1f ps" \
                $mode $corner $name [llength $times] $mean $first $last [expr {$last - $first}]]
            puts [format "  earliest %s, latest %s" [lindex $entries 0 1] [lindex $entries end 1]]
        } else {
            puts [format "clock skew %s %s %s: %d %s pins, arrival mean %.1f ps, min %.1f ps, max %.1f ps, %+.1f to %+.1f ps from the register mean" \
                $mode $corner $name [llength $times] $kind $mean $first $last \
                [expr {$first - $register_mean}] [expr {$last - $register_mean}]]
            foreach entry $entries {
                puts [format "  %7.1f ps  %s" {*}$entry]
            }
        }
    }
}
