#!/usr/bin/env tclsh
# Share of SLVT cells in an ASAP7 netlist (.v) or placed design (.def)

proc usage {} {
    puts stderr "usage: tclsh slvt_share.tcl ?-max PERCENT? ?-top MODULE? FILE"
    exit 2
}

set max_percent 32.0
set top ""
set file ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -max { set argv [lassign $argv max_percent] }
        -top { set argv [lassign $argv top] }
        default { set file $word }
    }
}
if {$file eq "" || ![string is double -strict $max_percent]} usage
if {![file readable $file]} {
    puts stderr "slvt_share: cannot read $file"
    exit 2
}

# Cell names end in the flavour: _L, _R, _SL or _SRAM. Taps, fillers and decaps hold no logic.
set cell_pattern {^([A-Za-z0-9_]+)_ASAP7_75t_(SL|SRAM|L|R)$}
set physical_pattern {^(TAPCELL|FILLER|DECAP)}

proc count_cell {counts_name master} {
    upvar $counts_name counts
    if {![regexp $::cell_pattern $master -> base flavour]} { return 0 }
    if {[regexp $::physical_pattern $base]} { return 1 }
    dict incr counts $flavour
    return 1
}

set channel [open $file]
set text [read $channel]
close $channel

set counts [dict create]

if {[string match -nocase *.def $file]} {
    # DEF: the masters of the COMPONENTS section
    set in_components 0
    foreach line [split $text \n] {
        if {[regexp {^\s*COMPONENTS\s} $line]} { set in_components 1; continue }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} { set in_components 0; continue }
        if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            count_cell counts $master
        }
    }
} else {
    # Verilog: cells of each module, then modules expanded from the top
    set module ""
    set modules [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s*module\s+([^\s(;]+)} $line -> name]} {
            set module $name
            dict set modules $module cells [dict create]
            dict set modules $module children {}
            continue
        }
        if {[regexp {^\s*endmodule} $line]} { set module ""; continue }
        if {$module eq ""} continue
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master instance]} continue
        if {$master in {module input output inout wire reg assign supply0 supply1}} continue
        if {[regexp $cell_pattern $master]} {
            set cells [dict get $modules $module cells]
            dict incr cells $master
            dict set modules $module cells $cells
        } else {
            dict set modules $module children [linsert [dict get $modules $module children] end $master]
        }
    }
    if {$top eq ""} {
        set instantiated {}
        dict for {name body} $modules { lappend instantiated {*}[dict get $body children] }
        foreach name [dict keys $modules] {
            if {$name ni $instantiated} { lappend top $name }
        }
        if {[llength $top] != 1} {
            puts stderr "slvt_share: give -top, the file has [llength $top] top modules"
            exit 2
        }
    }
    if {![dict exists $modules $top]} {
        puts stderr "slvt_share: no module $top in $file"
        exit 2
    }
    proc expand {modules name counts_name} {
        upvar $counts_name counts
        dict for {master number} [dict get $modules $name cells] {
            for {set index 0} {$index < $number} {incr index} { count_cell counts $master }
        }
        foreach child [dict get $modules $name children] {
            # Macros and other black boxes are no cells of the library.
            if {[dict exists $modules $child]} { expand $modules $child counts }
        }
    }
    expand $modules $top counts
}

set total 0
foreach flavour {L R SL SRAM} {
    if {![dict exists $counts $flavour]} { dict set counts $flavour 0 }
    incr total [dict get $counts $flavour]
}
if {$total == 0} {
    puts stderr "slvt_share: no ASAP7 logic cells in $file"
    exit 2
}

set percent [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d, SRAM %d" $total [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] [dict get $counts SRAM]]
puts [format "slvt_share_pct %.2f (limit %.2f)" $percent $max_percent]
if {$percent > $max_percent} {
    puts "FAIL: SLVT share over the limit"
    exit 1
}
puts "PASS"
