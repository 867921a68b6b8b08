# Setup and hold of the rounding clones of the compact derivative, in one mode at one corner

source [file join [file dirname [info script]] clock_session.tcl]

set corner $::env(CLOCK_CORNER)
set clones [get_cells -quiet *_round_n_clone_*]
if {[llength $clones] != 24} {
    error "[llength $clones] rounding clones in the netlist, not 24"
}

# Into the clones and from the clones through their products
# Setup is read at the slow corner and hold at the fast one.
set check [expr {$corner eq "FF" ? "min" : "max"}]
set name [expr {$check eq "min" ? "hold" : "setup"}]
set worst {}
foreach {label option pins} [list into -to [get_pins -of_objects $clones -filter "lib_pin_name == D"] \
        from -from [get_pins -of_objects $clones -filter "lib_pin_name == CLK"]] {
    set paths [find_timing_paths -path_delay $check $option $pins -group_path_count 1000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
        error "no $name path $label the rounding clones"
    }
    set slacks [lsort -real [lmap path $paths { sta::time_sta_ui [$path slack] }]]
    set path [lindex $paths 0]
    foreach candidate $paths {
        if {[$candidate slack] < [$path slack]} {
            set path $candidate
        }
    }
    puts [format "rounding %s %s %s: %d paths, worst slack %.1f ps, %s to %s" $name $corner $label [llength $paths] \
        [lindex $slacks 0] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    lappend worst [lindex $slacks 0]
}
if {[lindex [lsort -real $worst] 0] < 0} {
    error "a rounding clone path misses $name at $corner"
}
