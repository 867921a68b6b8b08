# Final layout in one mode at one corner, with extracted wires, for the clock checks

set platform $::env(CLOCK_PLATFORM)
set corner $::env(CLOCK_CORNER)

# Cell libraries of the three flavours at this corner
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {RVT LVT SLVT} {
    dict for {group date} $library_dates {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
    }
}

# The macros have a typical view only, which stands in at every corner.
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(CLOCK_NETLIST)
link_design tree_aggregator
read_spef $::env(CLOCK_SPEF)

# Clock-path limits as the SDC hands them to the timer
# With propagated clocks the timer's own slew check holds the tree's pins to Liberty's limit (320 ps)
# and not to these, so they are caught on their way in for the slew checks. The values are in seconds.
set clock_path_limits [dict create]
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_from_sdc
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        set name [get_name $clock]
        if {![dict exists $::clock_path_limits $name] || $slew < [dict get $::clock_path_limits $name]} {
            dict set ::clock_path_limits $name $slew
        }
    }
    ::sta::set_slew_limit_clk_from_sdc $clock $rise_fall $path_type $min_max $slew
}

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Pins of a clock's network, from its source through every cell whose output the timer keeps on the clock
proc clock_network {clock} {
    set found [dict create]
    set queue [get_property $clock sources]
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        if {[dict exists $found $pin]} continue
        dict set found $pin 1
        if {[$pin is_driver]} {
            set connected [$pin connected_pin_iterator]
            while {[$connected has_next]} {
                set other [$connected next]
                if {[$other is_load] && ![dict exists $found $other]} {
                    lappend queue $other
                }
            }
            $connected finish
        } elseif {![$pin is_top_level_port]} {
            foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    lappend queue $output
                }
            }
        }
    }
    return [dict keys $found]
}

# Networks of all clocks
# A pin that the timer has on a clock but that no walk reached stops the check.
set clock_pins [dict create]
foreach clock [all_clocks] {
    dict set clock_pins [get_name $clock] [clock_network $clock]
}
set reached [dict create]
dict for {name pins} $clock_pins {
    foreach pin $pins {
        dict set reached $pin 1
    }
}
set missed {}
foreach pin [concat [get_pins -hierarchical *] [lmap port [get_ports *] { sta::get_port_pin $port }]] {
    if {[sta::is_clock $pin] && ![dict exists $reached $pin]} {
        lappend missed [get_full_name $pin]
    }
}
if {[llength $missed]} {
    error "[llength $missed] clock pins lie on no clock's walk, such as [lrange $missed 0 4]"
}

# Every net of the clock networks must carry its extracted wires, else its slews and delays are too small.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        foreach pin [concat [get_pins -quiet $name] [lmap port [get_ports -quiet $name] { sta::get_port_pin $port }]] {
            dict set bare $pin 1
        }
    }
}
dict for {name pins} $clock_pins {
    foreach pin $pins {
        if {[$pin is_driver] && [dict exists $bare $pin]} {
            error "clock $name: net of [get_full_name $pin] has no or only part of its parasitics in $::env(CLOCK_SPEF)"
        }
    }
}
puts "[dict size $bare] drivers with no or partial parasitics, none on a clock network"
