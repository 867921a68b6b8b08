# Hand-off netlist and SPEF of one corner, timed flat with the committed constraints of one mode

source [file join [file dirname [info script]] views_libraries.tcl]

# The abstracts tell the mean clock arrival which cells are macros, so it leaves their clock pins out as
# sign-off does. Without them the 13 macros, clocked early on purpose, count among the registers.
source [file join [file dirname [info script]] views_lef.tcl]
read_verilog $::env(VIEWS_NETLIST)
link_design tree_aggregator

# With several corners loaded the committed SDC picks its reference registers as the hand-off SDC does,
# and only VIEWS_CORNER is reported. Each SPEF passed the annotation check of its own corner's run.
if {[info exists ::env(VIEWS_SPEF_FILES)]} {
    foreach {scene spef} $::env(VIEWS_SPEF_FILES) {
        read_spef -corner $scene $spef
    }
    set ::report_corner $::env(VIEWS_CORNER)
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    foreach clock {clk pclk} {
        puts [format "reference %s %s %.1f %s" $clock $::report_corner [mean_clock_arrival $clock $::report_corner] \
            [get_full_name [lindex [at_mean_arrival $clock] end]]]
    }
    source [file join [file dirname [info script]] views_ports.tcl]
    report_port_slacks
    puts [report_overall_slacks]
    exit
}
read_spef $::env(VIEWS_SPEF)

# The netlist and the SPEF must agree on every name: a loaded net without parasitics stops the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        foreach pin [get_pins -quiet $name] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend bare $name
            }
        }
    }
}
if {[llength $bare]} {
    error "[llength $bare] drivers of loaded nets have no parasitics in $::env(VIEWS_SPEF), such as [lrange $bare 0 4]"
}
puts "annotation: every loaded net has parasitics"

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Port budgets count from the register that the SDC takes for the mean clock arrival: its early and
# late arrival, the mean over all registers, and the register's name
foreach clock {clk pclk} {
    set reference [lindex [at_mean_arrival $clock] end]
    puts [format "clock_arrival %s %.1f %.1f %.1f %s" $clock [get_property $reference arrival_min_rise] \
        [get_property $reference arrival_max_rise] [mean_clock_arrival $clock] [get_full_name $reference]]
}

source [file join [file dirname [info script]] views_ports.tcl]
report_port_slacks
report_each_port
if {[info exists ::env(VIEWS_BOUND_PORTS)]} {
    report_bound_ports $::env(VIEWS_BOUND_PORTS)
}
puts [report_overall_slacks]
