# Timing model of one corner in a wrapper, under the same constraints as the flat design

source [file join [file dirname [info script]] views_libraries.tcl]
read_liberty $::env(VIEWS_LIBERTY)

# Wrapper with the block's ports, built from the pin table
set buses [dict create]
set pins [open $::env(VIEWS_PINS)]
gets $pins
while {[gets $pins line] >= 0} {
    lassign [split $line \t] name direction use
    if {$use ne "SIGNAL"} continue
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    set width [expr {$index + 1}]
    if {[dict exists $buses $name]} {
        set width [expr {max($width, [lindex [dict get $buses $name] 1])}]
    }
    dict set buses $name [list [string tolower $direction] $width]
}
close $pins
set declarations {}
set connections {}
dict for {name entry} $buses {
    lassign $entry direction width
    lappend declarations [expr {$width ? "$direction \[[expr {$width - 1}]:0\] $name;" : "$direction $name;"}]
    lappend connections ".$name\($name\)"
}
set wrapper $::env(VIEWS_WRAPPER)
set file [open $wrapper w]
puts $file "module tree_aggregator_chip ([join [dict keys $buses] {, }]);"
puts $file "  [join $declarations "\n  "]"
puts $file "  tree_aggregator u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design tree_aggregator_chip

# Functional constraints, drivers, loads and derates included, as the flat run has them
# The model's setup and hold checks already hold the block's derates, but its delay arcs do not, so
# the block is derated like any other cell.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Port budgets count from a register's clock arrival in the flat design, and here from the clock's
# arrival at the block's pin, so the difference is added back: early for hold, late for setup.
set flat [dict create]
set offsets [dict create]
set report [open $::env(VIEWS_FLAT_REPORT)]
while {[gets $report line] >= 0} {
    if {[regexp {^clock_arrival (\S+) (\S+) (\S+)} $line -> clock early late]} {
        set pin [get_pins u_block/$clock]
        dict set offsets $clock hold [expr {$early - [get_property $pin arrival_min_rise]}]
        dict set offsets $clock setup [expr {$late - [get_property $pin arrival_max_rise]}]
    } elseif {[regexp {^port (\S+) (\S+) (\S+)} $line -> group check slack]} {
        dict set flat $group,$check $slack
    }
}
close $report
foreach clock {clk pclk} {
    if {![dict exists $offsets $clock]} {
        error "$::env(VIEWS_FLAT_REPORT) gives no clock arrival of $clock"
    }
}

source [file join [file dirname [info script]] views_ports.tcl]
with_output_to_variable model_slacks [list report_port_slacks $offsets]

# Each port alone, for the comparison with sign-off
if {[info exists ::env(VIEWS_MODEL_PINS)]} {
    with_output_to_variable model_pins [list report_each_port $offsets]
    if {[info exists ::env(VIEWS_BOUND_PORTS)]} {
        with_output_to_variable bounds [list report_bound_ports $::env(VIEWS_BOUND_PORTS)]
        append model_pins \n $bounds
    }
    set file [open $::env(VIEWS_MODEL_PINS) w]
    puts $file [join [lsearch -all -inline -regexp [split $model_pins \n] {^(pin|bound) }] \n]
    close $file
}

# Insertion delay that the model gives from each clock pin: its earliest and latest clock tree path
# at the rising slew that the driving cell leaves at the pin
proc clock_tree_path {text pin kind slew} {
    set first [string first "pin(\"$pin\")" $text]
    set last [string first "\n    pin(" $text [expr {$first + 1}]]
    set block [string range $text $first $last]
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $kind]
    if {$first < 0 || ![regexp $pattern $block -> template values]} {
        error "the model gives no $kind clock tree path at $pin"
    }
    regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"} $template] $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set i 0} {$i < [llength $index] - 2 && $slew > [lindex $index $i+1]} {incr i} {}
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    return [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}
set file [open $::env(VIEWS_LIBERTY)]
set liberty [read $file]
close $file

set table [open $::env(VIEWS_REPORT) w]
foreach clock {clk pclk} {
    set pin [get_pins u_block/$clock]
    set early [clock_tree_path $liberty $clock min [get_property $pin slew_min_rise]]
    set late [clock_tree_path $liberty $clock max [get_property $pin slew_max_rise]]
    puts $table [format "insertion %s %s: earliest %.1f ps, latest %.1f ps at a slew of %.1f ps" $clock $corner \
        $early $late [get_property $pin slew_max_rise]]
}
puts $table [format "%-10s %-6s %6s %9s %9s %9s  %s" group check corner model flat model-flat port]
foreach line [split $model_slacks \n] {
    if {![regexp {^port (\S+) (\S+) (\S+) ?(\S*)$} $line -> group check slack port]} continue
    set reference [expr {[dict exists $flat $group,$check] ? [dict get $flat $group,$check] : "none"}]
    if {$slack eq "none" || $reference eq "none"} {
        if {$slack ne $reference} {
            error "port group $group: $check is timed in only one of the model and the flat design"
        }
        continue
    }
    set row [format "%-10s %-6s %6s %9.1f %9.1f %9.1f  %s" $group $check $corner $slack $reference \
        [expr {$slack - $reference}] $port]
    puts $table $row
    puts $row
    if {[info exists ::env(VIEWS_MODEL_MARGIN_PS)] && $slack - $reference > $::env(VIEWS_MODEL_MARGIN_PS)} {
        lappend optimistic "$group $check"
    }
}
close $table

# A model that reads better than the flat design would hide a miss at the chip.
if {[info exists optimistic]} {
    error "the model's slack exceeds the flat one by more than $::env(VIEWS_MODEL_MARGIN_PS) ps at: [join $optimistic {, }]"
}
