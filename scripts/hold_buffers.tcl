# Hold buffers of a routed layout, each traced to the worst hold path through it, in one mode and corner

set platform $::env(HOLD_PLATFORM)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set work $::env(HOLD_WORK)
set run ${mode}_$corner

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names with a slash
# The weighted products keep a '/' inside their flat cell and net names, which the parasitics file
# writes bare and the timer reads as a hierarchy divider. We turn it into '|' in the layout and in a
# copy of the parasitics, and back into '/' in every name that we write out.
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] >= 0} {
        $object rename [string map {/ |} $name]
    }
}

set source [open $::env(HOLD_SPEF)]
set text [read $source]
close $source
set names_start [string first *NAME_MAP $text]
if {$names_start < 0} {
    error "$::env(HOLD_SPEF) has no name map"
}
set spef $work/layout_$run.spef
set target [open $spef w]
puts -nonewline $target [string range $text 0 [expr {$names_start - 1}]]
puts -nonewline $target [string map {/ |} [string range $text $names_start end]]
close $target
unset text

proc shown {name} {
    return [string map {| / \\[ [ \\] ]} $name]
}

# Libraries of the corner
# The macros have a typical view only, which stands in at every corner.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {RVT LVT SLVT} {
    dict for {group date} $library_dates {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_spef $spef
file delete $spef

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Hold buffers
# The repair names its buffers hold<N>. A delay cell (HB) under another name is taken as well.
set buffers {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* $master_name]} {
        lappend buffers $inst
    }
}
if {![llength $buffers]} {
    error "no hold buffer in $::env(HOLD_DEF)"
}
set is_buffer [dict create]
foreach inst $buffers {
    dict set is_buffer [$inst getName] 1
}

# Every hold buffer's output net and input net must carry their wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        dict set bare $name 1
    }
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
foreach inst $buffers {
    set input_driver [driver_of [[$inst findITerm A] getNet]]
    foreach pin [list "[$inst getName]/Y" [expr {$input_driver eq "" ? "" : "[[$input_driver getInst] getName]/[[$input_driver getMTerm] getName]"}]] {
        if {[dict exists $bare $pin]} {
            error "driver $pin at hold buffer [$inst getName] has no parasitics"
        }
    }
}

# Placed cells, without taps, fill and decaps
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr placed
    }
}
puts "hold: $run: [llength $buffers] hold buffers among $placed placed cells"

# Clock pin of a register, clock gate or macro, and its leaf: the driver of the net at that pin
proc clock_pin {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        return ""
    }
    foreach pin {CLK clk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc pin_leaf {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver [driver_of [$iterm getNet]]
        if {$driver ne ""} {
            return [[$driver getInst] getName]
        }
    }
    return -
}

proc clock_leaf {block name} {
    set iterm [clock_pin $block $name]
    if {$iterm ne ""} {
        set driver [driver_of [$iterm getNet]]
        if {$driver ne ""} {
            return [[$driver getInst] getName]
        }
    }
    return -
}

proc clock_arrival_of {block name kind} {
    set iterm [clock_pin $block $name]
    if {$iterm eq ""} {
        return ""
    }
    return [clock_arrival $name/[[$iterm getMTerm] getName] $kind]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_arrival {pin_name kind} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    return [pin_arrival $pin $kind]
}

proc pin_arrival {pin kind} {
    set arrival [get_property $pin $kind]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

# Class of a hold path by its launch and capture
# Reset registers are the synchronizers and the flops that carry a synchronized reset to its domain.
proc path_class {start_pin end_pin start_inst end_inst} {
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]
    set end_port [$end_pin is_top_level_port]
    set start_port [$start_pin is_top_level_port]
    set reset_register {(reset_sync\.|(^|\.)[a-z_]*reset\$)}
    if {$start_port && $start_name in {scan_en scan_mode}} {
        return "test control"
    }
    if {($start_port && $start_name in {rst_n presetn}) || [regexp {/(RESETN|SETN)$} $end_name]
            || (!$start_port && [regexp $reset_register $start_name])} {
        return reset
    }
    if {!$end_port && [get_property $end_inst is_memory]} {
        return "into macro"
    }
    if {!$start_port && [get_property $start_inst is_memory]} {
        return "out of macro"
    }
    if {[regexp {/SI$} $end_name]} {
        return "scan shift"
    }
    if {$start_port} {
        return "input port"
    }
    if {$end_port} {
        return "output port"
    }
    if {[regexp {/ENA$} $end_name]} {
        return "clock gate enable"
    }
    return "flop to flop"
}

# Worst hold path through each buffer
# The delay that the hold buffers add along the path is summed from their cells' arcs, so that the
# path's slack without them can be told.
set table [open $work/buffers_$run.tsv w]
puts $table [join {buffer master run class slack_ps buffer_delay_ps slack_without_ps startpoint endpoint \
    launch_leaf capture_leaf launch_clock_ps capture_clock_ps skew_ps distance_um} \t]
set untimed 0
set class_worst [dict create]
foreach inst $buffers {
    set name [$inst getName]
    set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts $table [join [list $name [[$inst getMaster] getName] $run untimed - - - - - - - - - - -] \t]
        incr untimed
        continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    set slack [get_property $worst slack]

    set buffer_delay 0.0
    set previous ""
    foreach point [get_property $worst points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![$pin is_top_level_port] && [$pin is_driver]} {
            if {[dict exists $is_buffer [[sta::sta_to_db_inst [$pin instance]] getName]]} {
                set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
            }
        }
        set previous $arrival
    }

    set start_pin [get_property $worst startpoint]
    set end_pin [get_property $worst endpoint]
    set capture_pin [expr {[$end_pin is_top_level_port] ? "" : [get_property $worst endpoint_clock_pin]}]
    set start_inst [expr {[$start_pin is_top_level_port] ? "" : [$start_pin instance]}]
    set end_inst [expr {[$end_pin is_top_level_port] ? "" : [$end_pin instance]}]
    set class [path_class $start_pin $end_pin $start_inst $end_inst]

    # Hold is checked with the launch register's early clock against the capture pin's late clock. The
    # path's own properties are all read before any pin's arrival, since that can free the path.
    set launch_leaf -
    set capture_leaf -
    set launch_clock ""
    set capture_clock ""
    set distance ""
    if {$start_inst ne ""} {
        set start_name [[sta::sta_to_db_inst $start_inst] getName]
        set launch_leaf [clock_leaf $block $start_name]
        set launch_clock [clock_arrival_of $block $start_name arrival_min_rise]
    }
    if {$end_inst ne ""} {
        set end_name [[sta::sta_to_db_inst $end_inst] getName]
        if {$capture_pin ne ""} {
            set capture_leaf [pin_leaf $capture_pin]
            set capture_clock [pin_arrival $capture_pin arrival_max_rise]
        }
    }
    if {$start_inst ne "" && $end_inst ne ""} {
        lassign [center [$block findInst $start_name]] x0 y0
        lassign [center [$block findInst $end_name]] x1 y1
        set distance [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
    }
    set skew [expr {$launch_clock ne "" && $capture_clock ne "" ? [format %.1f [expr {$capture_clock - $launch_clock}]] : "-"}]
    foreach value {launch_clock capture_clock distance} {
        if {[set $value] eq ""} {
            set $value -
        } elseif {$value ne "distance"} {
            set $value [format %.1f [set $value]]
        }
    }
    set without [expr {$slack - $buffer_delay}]
    if {![dict exists $class_worst $class] || $without < [lindex [dict get $class_worst $class] 1]} {
        dict set class_worst $class [list $name $without]
    }
    puts $table [join [list $name [[$inst getMaster] getName] $run $class [format %.1f $slack] \
        [format %.1f $buffer_delay] [format %.1f $without] \
        [shown [get_full_name $start_pin]] [shown [get_full_name $end_pin]] $launch_leaf $capture_leaf \
        $launch_clock $capture_clock $skew $distance] \t]
}
close $table
puts "hold: $run: [expr {[llength $buffers] - $untimed}] buffers on a timed hold path, $untimed on none"

# Worst path of each class, through the buffer whose path fails by the most without its hold buffers
# The timer writes its report to a file of its own, which is copied with the names shown as in the layout.
set paths [open $work/paths_$run.txt w]
dict for {class entry} $class_worst {
    lassign $entry name without
    puts $paths [format "Class %s: buffer %s, slack without the hold buffers %.1f ps" $class $name $without]
    report_checks -path_delay min -through [get_pins $name/Y] -digits 1 > $work/path_$run.txt
    set source [open $work/path_$run.txt]
    puts $paths [shown [read $source]]
    close $source
}
close $paths
file delete $work/path_$run.txt

# Scan links
# Every scan input with the flop or port that drives it through buffers and inverters, the clock leaves
# at both ends, the early launch and late capture clocks that hold compares, the skew of their mean
# arrivals, and the hold buffers on the link.
proc mean_arrival {block name} {
    set early [clock_arrival_of $block $name arrival_min_rise]
    set late [clock_arrival_of $block $name arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc shown_time {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set links [open $work/links_$run.tsv w]
puts $links [join {capture launch launch_leaf capture_leaf launch_clock_ps capture_clock_ps skew_ps mean_skew_ps \
    distance_um hold_buffers} \t]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    set count 0
    set launch ""
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set ports [$net getBTerms]
            set launch [expr {[llength $ports] ? [[lindex $ports 0] getName] : "-"}]
            break
        }
        set driver_inst [$driver getInst]
        if {[dict exists $is_buffer [$driver_inst getName]]} {
            incr count
        } elseif {![regexp {^(BUF|INV)} [[$driver_inst getMaster] getName]]} {
            set launch [$driver_inst getName]
            break
        }
        set net [[$driver_inst findITerm A] getNet]
    }
    set capture [$inst getName]
    set launch_inst [$block findInst $launch]
    set capture_clock [clock_arrival_of $block $capture arrival_max_rise]
    set capture_mean [mean_arrival $block $capture]
    set launch_clock ""
    set launch_mean ""
    set distance -
    if {$launch_inst ne "NULL"} {
        set launch_clock [clock_arrival_of $block $launch arrival_min_rise]
        set launch_mean [mean_arrival $block $launch]
        lassign [center $launch_inst] x0 y0
        lassign [center $inst] x1 y1
        set distance [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
    }
    set skew [expr {$launch_clock ne "" && $capture_clock ne "" ? $capture_clock - $launch_clock : ""}]
    set mean_skew [expr {$launch_mean ne "" && $capture_mean ne "" ? $capture_mean - $launch_mean : ""}]
    puts $links [join [list [shown $capture] [shown $launch] [clock_leaf $block $launch] [clock_leaf $block $capture] \
        [shown_time $launch_clock] [shown_time $capture_clock] [shown_time $skew] [shown_time $mean_skew] $distance \
        $count] \t]
}
close $links

# Clock leaves
# Each leaf with the clock gate above it (or the port), its registers and their clock arrivals, early
# and late.
proc gate_above {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return -
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return -
}
set leaf_rows [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ICG)} $master_name] && ![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [clock_pin $block [$inst getName]]
    if {$iterm eq ""} {
        continue
    }
    set leaf [clock_leaf $block [$inst getName]]
    set early [clock_arrival_of $block [$inst getName] arrival_min_rise]
    set late [clock_arrival_of $block [$inst getName] arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        set early -
        set late -
    }
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : [string match ICG* $master_name] ? "gate" : "register"}]
    dict lappend leaf_rows $leaf [list $kind $early $late]
    if {![dict exists $leaf_rows gate,$leaf]} {
        dict set leaf_rows gate,$leaf [gate_above [$iterm getNet]]
    }
}
set leaves [open $work/leaves_$run.tsv w]
puts $leaves [join {leaf gate registers gates macros early_min_ps late_max_ps mean_ps} \t]
dict for {leaf rows} $leaf_rows {
    if {[string match gate,* $leaf]} {
        continue
    }
    set counts [dict create register 0 gate 0 macro 0]
    set times {}
    foreach row $rows {
        lassign $row kind early late
        dict incr counts $kind
        if {$early ne "-"} {
            lappend times [list $early $late]
        }
    }
    if {[llength $times]} {
        set early_min [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
        set late_max [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
        set mean [expr {[tcl::mathop::+ {*}[lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2.0}}]] / [llength $times]}]
        set figures [list [format %.1f $early_min] [format %.1f $late_max] [format %.1f $mean]]
    } else {
        set figures {- - -}
    }
    puts $leaves [join [concat [list [shown $leaf] [shown [dict get $leaf_rows gate,$leaf]]] [dict values $counts] $figures] \t]
}
close $leaves

# Macro clocks against their drivers
# For each macro pin the earliest register that drives it, early, against the macro's clock pin, late,
# which is how hold compares them, and the latest arrivals of both, which is how the flow chose the taps.
set macro_table [open $work/macros_$run.tsv w]
set untimed_macros 0
puts $macro_table [join {macro clock_pin clock_early_ps clock_late_ps driver_early_ps driver_late_ps lead_hold_ps \
    lead_late_ps earliest_driver} \t]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach clock_name {clk wclk rclk} {
        set iterm [$inst findITerm $clock_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set clock_pin [get_pins [$inst getName]/$clock_name]
        set inputs {}
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            set pin_name [get_property $pin lib_pin_name]
            # The union-find file's write pins follow wclk and its read pins rclk.
            if {$clock_name eq "wclk" && ![string match w* $pin_name]} continue
            if {$clock_name eq "rclk" && ![string match r* $pin_name]} continue
            if {[sta::is_clock $pin]} continue
            lappend inputs $pin
        }
        set earliest ""
        set driver_early ""
        set driver_late ""
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            if {![get_property $start is_register_clock] || [get_property [$start instance] is_memory]} continue
            set early [pin_arrival $start arrival_min_rise]
            set late [pin_arrival $start arrival_max_rise]
            if {$early eq "" || $late eq ""} continue
            if {$driver_early eq "" || $early < $driver_early} {
                set driver_early $early
                set earliest [get_full_name $start]
            }
            if {$driver_late eq "" || $late < $driver_late} {
                set driver_late $late
            }
        }
        set clock_early [pin_arrival $clock_pin arrival_min_rise]
        set clock_late [pin_arrival $clock_pin arrival_max_rise]
        # In shift mode the timer passes no clock through the gates, so a macro fed by gated registers
        # alone has no timed driver there.
        if {$driver_early eq "" || $clock_early eq ""} {
            puts $macro_table [join [list [$inst getName] $clock_name - - - - - - -] \t]
            incr untimed_macros
            continue
        }
        puts $macro_table [join [list [$inst getName] $clock_name [format %.1f $clock_early] [format %.1f $clock_late] \
            [format %.1f $driver_early] [format %.1f $driver_late] [format %.1f [expr {$driver_early - $clock_late}]] \
            [format %.1f [expr {$driver_late - $clock_late}]] [shown $earliest]] \t]
    }
}
close $macro_table
puts "hold: $run: $untimed_macros macro clock pins without a timed register driver"
puts "hold: $run: tables written to $work"
