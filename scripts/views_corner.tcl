# Timing model of a routed database at one corner, with the hand-off parasitics

source [file join [file dirname [info script]] views_libraries.tcl]
read_db $::env(VIEWS_ODB)

# Parasitics
# The hand-off SPEF is extracted from the final DEF, as sign-off extracts it, and names the nets as the
# database does. A loaded net that it misses stops the model.
read_spef $::env(VIEWS_SPEF)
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

# Timer settings of the tool that writes the model
if {[info exists ::env(VIEWS_MODEL_SETTINGS)] && $::env(VIEWS_MODEL_SETTINGS) ne ""} {
    source $::env(VIEWS_MODEL_SETTINGS)
}

# Functional constraints with the tree built
# The SDC is the functional one without its driving cells. The timing model would count an input's
# driver into every arc that starts at the pin, clocks included, and the chip drives the pins itself.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name tree_aggregator_$corner -cell_name tree_aggregator $::env(VIEWS_LIBERTY)
