# Hand-off SDC of one mode read alone with the hand-off netlist and SPEF of one corner, against the flat
# timing of the committed SDC

source [file join [file dirname [info script]] views_libraries.tcl]
read_verilog $::env(VIEWS_NETLIST)
link_design tree_aggregator
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Flat figures of the committed SDC
set flat [dict create]
set report [open $::env(VIEWS_FLAT_REPORT)]
while {[gets $report line] >= 0} {
    if {[regexp {^port (\S+) (\S+) (\S+)} $line -> group check slack]} {
        dict set flat $group,$check $slack
    } elseif {[regexp {^overall (\S+) (\S+)} $line -> check slack]} {
        dict set flat overall,$check $slack
    }
}
close $report
set check $::env(VIEWS_SDC_CHECK)
if {![dict exists $flat overall,$check]} {
    error "$::env(VIEWS_FLAT_REPORT) gives no overall $check slack"
}

source [file join [file dirname [info script]] views_ports.tcl]
with_output_to_variable slacks report_port_slacks
append slacks \n[report_overall_slacks]

# Every group of ports and the whole design, for the one check of this corner
set table [open $::env(VIEWS_REPORT) w]
puts $table [format "%-10s %-6s %6s %9s %9s %9s" group check corner handoff flat handoff-flat]
set compared 0
foreach line [split $slacks \n] {
    if {[regexp {^port (\S+) (\S+) (\S+)} $line -> group kind slack]} {
    } elseif {[regexp {^overall (\S+) (\S+)} $line -> kind slack]} {
        set group overall
    } else {
        continue
    }
    if {$kind ne $check} continue
    if {![dict exists $flat $group,$kind]} {
        error "$::env(VIEWS_FLAT_REPORT) has no $kind figure of $group"
    }
    set reference [dict get $flat $group,$kind]
    if {$slack eq "none" || $reference eq "none"} {
        if {$slack ne $reference} {
            error "$group: $kind is timed in only one of the hand-off SDC and the committed one"
        }
        continue
    }
    set difference [expr {$slack - $reference}]
    set row [format "%-10s %-6s %6s %9.1f %9.1f %9.1f" $group $kind $corner $slack $reference $difference]
    puts $table $row
    puts $row
    incr compared
    if {abs($difference) > $::env(VIEWS_SDC_MARGIN_PS)} {
        lappend apart "$group $kind"
    }
}
close $table

if {$compared < 2} {
    error "only $compared $check figures were compared"
}
if {[info exists apart]} {
    error "the hand-off SDC and the committed one differ by more than $::env(VIEWS_SDC_MARGIN_PS) ps at: [join $apart {, }]"
}
