# Connections of the synthesized netlist that the ECO counts trace into the layout

# Reads a structural netlist with one pin connection a line. Returns a dict with
#   instances: top-level instance path -> module, for instances of the netlist's own modules
#   loads:     module -> list of {cell pin type} connected to the net named in $module_net inside that module
#   top_nets:  net -> list of {cell pin type} in the top module, for nets whose name matches $top_pattern
#   repeaters: net -> list of {cell type input output} for the top module's buffers and inverters on that net
proc read_synth_connections {file top module_net top_pattern} {
    set modules {}
    set instances {}
    set loads {}
    set top_nets {}
    set repeaters {}
    set pins {}
    set module ""
    set cell ""
    set type ""
    set netlist [open $file]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
            lappend modules $module
            continue
        }
        if {[regexp {^\s+([^\s.]\S*)\s+(\\\S+|\S+)\s+\($} $line -> type cell]} {
            set cell [string trimleft $cell \\]
            set pins {}
            if {$module eq $top && $type in $modules} {
                dict set instances $cell $type
            }
            continue
        }
        if {[regexp {^\s+\);$} $line] && $module eq $top && [regexp {^(INV|BUF|HB)} $type]
            && [dict exists $pins A] && [dict exists $pins Y]} {
            set entry [list $cell $type [dict get $pins A] [dict get $pins Y]]
            dict lappend repeaters [dict get $pins A] $entry
            dict lappend repeaters [dict get $pins Y] $entry
            continue
        }
        if {![regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
            continue
        }
        set net [string trim [string trimleft [string trim $net] \\]]
        dict set pins $pin $net
        if {$module ne $top && $net eq $module_net} {
            dict lappend loads $module [list $cell $pin $type]
        } elseif {$module eq $top && [string match $top_pattern $net]} {
            dict lappend top_nets $net [list $cell $pin $type]
        }
    }
    close $netlist
    return [dict create instances $instances loads $loads top_nets $top_nets repeaters $repeaters]
}

# Nets of the synthesized netlist joined to a net through buffers and inverters, as {net inverted steps}
proc repeated_nets {synth net} {
    set repeaters [dict get $synth repeaters]
    set found [dict create $net [list 0 0]]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        lassign [dict get $found $current] inverted steps
        if {![dict exists $repeaters $current]} continue
        foreach entry [dict get $repeaters $current] {
            lassign $entry cell type input output
            set other [expr {$input eq $current ? $output : $input}]
            if {[dict exists $found $other]} continue
            set flip [string match INV* $type]
            dict set found $other [list [expr {$inverted ^ $flip}] [expr {$steps + 1}]]
            lappend queue $other
        }
    }
    dict unset found $net
    return [lmap {name value} $found { list $name {*}$value }]
}

# Layout name of a cell or net of the synthesized netlist, in the layout as renamed by the session
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
