# Macro clock gates of the netlist, with their buffers and feeders

proc net_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[$other is_driver]} {
            return $other
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            return [sta::get_port_pin $port]
        }
    }
    return ""
}

proc net_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    return [lmap other [get_pins -quiet -of_objects $net] { if {[$other is_load]} { set other } else continue }]
}

proc is_gate {instance} {
    return [string match ICG* [get_property $instance ref_name]]
}

proc is_buffer {instance} {
    set cell [get_property $instance liberty_cell]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# Clock pins of the macros, from their Liberty
set macro_clock_pins {}
foreach instance [get_cells *] {
    if {![get_property $instance is_memory]} continue
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[get_property [$pin liberty_port] is_clock]} {
            lappend macro_clock_pins $pin
        }
    }
}
set macro_clock_names [lmap pin $macro_clock_pins { get_full_name $pin }]

# Gates, forward
# Every clock gate whose output reaches a macro clock pin through buffers alone is a macro gate.
set macro_gate_pins [dict create]
foreach instance [get_cells *] {
    if {![is_gate $instance]} continue
    set queue [get_pins -of_objects $instance -filter "direction == output"]
    set reached {}
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        foreach load [net_loads $pin] {
            if {[get_full_name $load] in $macro_clock_names} {
                lappend reached [get_full_name $load]
            } elseif {![$load is_top_level_port] && [is_buffer [$load instance]]} {
                lappend queue {*}[get_pins -of_objects [$load instance] -filter "direction == output"]
            }
        }
    }
    if {[llength $reached]} {
        dict set macro_gate_pins [get_full_name $instance] $reached
    }
}

# Each macro clock pin, backward
# The pin must be driven by one or more buffers, and the first of them by a macro gate. The feeders are the
# buffers in front of the gate whose output drives nothing else, up to the tree net that they tap.
set macro_gates {}
set macro_gate_faults {}
foreach pin $macro_clock_pins {
    set pin_name [get_full_name $pin]
    set buffers {}
    set gate ""
    set driver [net_driver $pin]
    while {1} {
        if {$driver eq ""} {
            set what [expr {[llength $buffers] ? "buffer [lindex $buffers 0] has no driver" : "no driver"}]
            lappend macro_gate_faults "$pin_name: $what"
            break
        }
        if {[$driver is_top_level_port]} {
            lappend macro_gate_faults "$pin_name: no clock gate between the port [get_full_name $driver] and the pin"
            break
        }
        set instance [$driver instance]
        if {[is_gate $instance]} {
            set gate [get_full_name $instance]
            break
        }
        if {![is_buffer $instance]} {
            lappend macro_gate_faults "$pin_name: driven through [get_full_name $instance]\
                ([get_property $instance ref_name]), not a buffer or clock gate"
            break
        }
        set buffers [linsert $buffers 0 [get_full_name $instance]]
        set driver [net_driver [get_pins -of_objects $instance -filter "direction == input"]]
    }
    if {$gate eq ""} continue
    if {![llength $buffers]} {
        lappend macro_gate_faults "$pin_name: driven by the clock gate $gate itself, with no buffer"
    }

    set feeders {}
    set tap ""
    set clock_input [get_pins $gate/CLK]
    set driver [net_driver $clock_input]
    while {$driver ne "" && ![$driver is_top_level_port] && [is_buffer [$driver instance]]
            && [llength [net_loads $driver]] == 1} {
        set feeders [linsert $feeders 0 [get_full_name [$driver instance]]]
        set clock_input [get_pins -of_objects [$driver instance] -filter "direction == input"]
        set driver [net_driver $clock_input]
    }
    if {$driver eq ""} {
        lappend macro_gate_faults "$pin_name: the clock input of gate $gate or its feeders has no driver"
    } else {
        set tap [get_full_name [get_nets -of_objects $driver]]
    }
    lappend macro_gates [dict create pin $pin_name gate $gate buffers $buffers feeders $feeders tap $tap]
}

dict for {gate pins} $macro_gate_pins {
    if {[llength $pins] > 1} {
        lappend macro_gate_faults "gate $gate drives [llength $pins] macro clock pins: [join $pins {, }]"
    }
}
