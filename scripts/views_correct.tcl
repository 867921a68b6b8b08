# Timing model of one corner moved onto the flat timing of the same netlist and SPEF, port by port

proc read_figures {path} {
    set figures [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^pin (\S+) (setup|hold) (\S+)$} $line -> port check slack] && $slack ne "none"} {
            dict set figures $port,$check $slack
        } elseif {[regexp {^bound (\S+) (\S+) } $line -> port slack]} {
            dict set figures $port,bound $slack
        }
    }
    close $file
    if {![dict size $figures]} {
        error "$path gives no port slack"
    }
    return $figures
}

# Brace that closes the group opening at or after start
proc group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set i [string first "\{" $text $start]} {$i < $length} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" {
                if {[incr depth -1] == 0} {
                    return $i
                }
            }
        }
    }
    error "unbalanced group at character $start"
}

# Every number of the named tables of one timing group moved by shift ps
proc shift_tables {group tables shift} {
    set result ""
    set position 0
    set pattern [format {(%s)\(\w+\)\s*\{\s*values\(([^;]*)\);} [join $tables |]]
    foreach {whole table values} [regexp -all -inline -indices $pattern $group] {
        lassign $values first last
        set moved [regsub -all -- {-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?} [string range $group $first $last] "\[format %.3f \[expr {\\0 + $shift}\]\]"]
        append result [string range $group $position [expr {$first - 1}]] [subst -nobackslashes -novariables $moved]
        set position [expr {$last + 1}]
    }
    return [append result [string range $group $position end]]
}

set guard $::env(VIEWS_MODEL_GUARD_PS)
set limit $::env(VIEWS_MODEL_CORRECTION_PS)
set bound_ports [expr {[info exists ::env(VIEWS_BOUND_PORTS)] ? $::env(VIEWS_BOUND_PORTS) : {}}]
set model [read_figures $::env(VIEWS_MODEL_PINS)]
set flat [read_figures $::env(VIEWS_FLAT_REPORT)]

set file [open $::env(VIEWS_LIBERTY_IN)]
set text [read $file]
close $file
if {![regexp {time_unit : "1ps";} $text]} {
    error "$::env(VIEWS_LIBERTY_IN) does not count time in ps"
}

# Corrections so far
set corrections [dict create]
if {[info exists ::env(VIEWS_CORRECTIONS_IN)] && $::env(VIEWS_CORRECTIONS_IN) ne ""} {
    set file [open $::env(VIEWS_CORRECTIONS_IN)]
    while {[gets $file line] >= 0} {
        if {[regexp {^correction (\S+) (\S+) (\S+)$} $line -> port kind value]} {
            dict set corrections $port,$kind $value
        }
    }
    close $file
}

# Pins and their groups
set pins {}
foreach {whole name} [regexp -all -inline -indices {\n\s*pin\("([^"]+)"\)\s*\{} $text] {
    lassign $name first last
    lappend pins [lindex $whole 0] [string range $text $first $last]
}

# Shift of each arc group, in ps
# An input's setup and hold arcs move by the model's excess slack at that check, so that the model reads
# the flat figure less the guard. The resets' setup arcs move by their bound into the block. An output's
# late arcs move by the setup excess and its early arcs (those with an sdf_cond) against the hold excess.
# The block's derate scales an output's shift by a few percent, so a second pass takes up the rest.
set shifts [dict create]
set bound_clocks [dict create]
set missing {}
foreach {start pin} $pins {
    set end [group_end $text $start]
    if {![regexp {direction : (\w+);} [string range $text $start $end] -> direction]} continue
    if {$direction eq "input" && $pin in $bound_ports} {
        set kinds {bound hold}
        if {![regexp {related_pin : "(\w+)";\s*timing_type : setup_} [string range $text $start $end] -> clock]} {
            error "the model has no setup arc at $pin"
        }
        dict set bound_clocks $pin $clock
    } elseif {$direction eq "input"} {
        set kinds {setup hold}
    } elseif {$direction eq "output"} {
        set kinds {setup hold}
    } else {
        continue
    }
    foreach kind $kinds {
        set key $pin,$kind
        if {![dict exists $model $key] || ![dict exists $flat $key]} {
            if {[dict exists $model $key] != [dict exists $flat $key]} {
                lappend missing "$pin $kind"
            }
            continue
        }
        set excess [expr {[dict get $model $key] - [dict get $flat $key] + $guard}]
        set arcs [expr {$direction eq "input" ? ($kind eq "hold" ? "hold" : "setup") : ($kind eq "hold" ? "early" : "late")}]
        set shift [expr {$arcs eq "early" ? -$excess : $excess}]
        dict set shifts $pin,$arcs $shift
        set total [expr {[dict exists $corrections $pin,$arcs] ? [dict get $corrections $pin,$arcs] : 0.0}]
        dict set corrections $pin,$arcs [expr {$total + $shift}]
    }
}
if {[llength $missing]} {
    error "timed in only one of the model and the flat design: [join $missing {, }]"
}

# Arc groups, rewritten from the last one back so that the earlier positions hold
set groups {}
set pin_index 0
foreach {whole} [regexp -all -inline -indices {\n\s*timing\(\)\s*\{} $text] {
    set start [lindex $whole 0]
    while {$pin_index + 2 < [llength $pins] && [lindex $pins $pin_index+2] < $start} {
        incr pin_index 2
    }
    lappend groups $start [group_end $text $start] [lindex $pins $pin_index+1]
}
set moved 0
foreach {start end pin} [lsort -stride 3 -index 0 -integer -decreasing $groups] {
    set group [string range $text $start $end]
    if {![regexp {timing_type : (\w+);} $group -> type]} continue
    switch -regexp -- $type {
        {^(setup|recovery)_} { set arcs setup; set tables {rise_constraint fall_constraint} }
        {^(hold|removal)_} { set arcs hold; set tables {rise_constraint fall_constraint} }
        {^(rising|falling)_edge$} {
            set arcs [expr {[regexp {sdf_cond} $group] ? "early" : "late"}]
            set tables {cell_rise cell_fall}
        }
        default { continue }
    }
    if {![dict exists $shifts $pin,$arcs]} continue
    set text [string replace $text $start $end [shift_tables $group $tables [dict get $shifts $pin,$arcs]]]
    incr moved
}

# Limits
# A lumped port wire costs the model about 2 ps, so a larger correction points at a path that the model
# times wrongly and stops the target. A reset's bound may move by up to the latest clock tree path of
# its clock, because the model took that latency off and the bound ignores it.
proc latest_clock_path {text clock} {
    set first [string first "pin(\"$clock\")" $text]
    set block [string range $text $first [group_end $text $first]]
    if {$first < 0 || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"} $block -> values]} {
        error "the model gives no latest clock tree path at $clock"
    }
    return [tcl::mathfunc::max {*}[split $values ,]]
}
set failures {}
set table [open $::env(VIEWS_CORRECTIONS_OUT) w]
foreach key [lsort -dictionary [dict keys $corrections]] {
    lassign [split $key ,] pin arcs
    set value [dict get $corrections $key]
    puts $table [format "correction %s %s %.3f" $pin $arcs $value]
    set high $limit
    if {[dict exists $bound_clocks $pin] && $arcs eq "setup"} {
        set high [expr {[latest_clock_path $text [dict get $bound_clocks $pin]] + $limit}]
    }
    if {$value > $high || $value < -$limit} {
        lappend failures [format "%s %s arcs %+.2f ps" $pin $arcs $value]
    }
}
close $table
if {[llength $failures]} {
    error "corrections beyond $limit ps: [join $failures {, }]"
}

set header "/* Arcs of every signal pin moved onto the flat timing of the hand-off netlist and SPEF at the\n   block's stated drivers and loads, [llength [dict keys $corrections]] corrections (scripts/views_correct.tcl) */"
regsub {\n/\* Arcs of every signal pin moved[^*]*\*/} $text {} text
set text [regsub {\n} $text "\n$header\n"]
set file [open $::env(VIEWS_LIBERTY_OUT) w]
puts -nonewline $file $text
close $file
puts "[dict size $shifts] arc kinds of [expr {[llength $pins] / 2}] pins moved in $moved groups"
