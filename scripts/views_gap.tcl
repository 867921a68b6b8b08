# Flat timing of one corner with a chosen layout, SPEF and core reference register

source [file join [file dirname [info script]] views_libraries.tcl]

# Layout
# A database (VIEWS_ODB) keeps the names that its own extraction wrote, a netlist needs the abstracts.
if {[info exists ::env(VIEWS_ODB)]} {
    read_db $::env(VIEWS_ODB)
} else {
    source [file join [file dirname [info script]] views_lef.tcl]
    read_verilog $::env(VIEWS_NETLIST)
    link_design tree_aggregator
}

# Parasitics, read with the divider that the file declares
# A driver that is only partly annotated stops the run, because its net's name differs between the files.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(VIEWS_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(VIEWS_SPEF)
sta::set_path_divider /
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "$::env(VIEWS_SPEF) leaves drivers without parasitics: [string trim $annotation]"
}

# Constraints as committed, or with the core budgets pinned to VIEWS_REFERENCE
# The pinned copy differs only in the register that the clk budgets count from. It is written to
# VIEWS_WORK and sources the committed common file.
set sdc $::env(VIEWS_SDC)
if {[info exists ::env(VIEWS_REFERENCE)]} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set pinned [format {[list -clock clk -reference_pin [get_pins {%s}]]} $::env(VIEWS_REFERENCE)]
    if {![regsub {\[at_mean_arrival clk\]} $text $pinned text]} {
        error "$sdc has no core budget to pin"
    }
    set directory [file normalize [file dirname $sdc]]
    regsub {\[file dirname \[info script\]\]} $text [list $directory] text
    set sdc [file join $::env(VIEWS_WORK) pinned_[file tail $sdc]]
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Reference registers: early and late arrival, the mean over all registers, and the name
foreach clock {clk pclk} {
    set reference [lindex [at_mean_arrival $clock] end]
    if {$clock eq "clk" && [info exists ::env(VIEWS_REFERENCE)]} {
        set reference [get_pins $::env(VIEWS_REFERENCE)]
    }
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
