# ECO B dry count: the clip nets in the layout, the cells to add, their clock leaves, scan chains and room

source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] synth_netlist.tcl]

set synth [read_synth_connections $::env(ECO_SYNTH_NETLIST) tree_aggregator round *.clip]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Clip nets
# Each clip net of the synthesized netlist is looked up in the layout by its name, and failing that
# through the cell that drives it in the synthesized netlist, whose name the layout keeps.
set clips {}
set by_name 0
set by_driver 0
set by_repeater 0
set inverted_taps 0
set lost {}
puts "eco_b: clip net | found | layout net | driver | arrival rise, fall, slack (ps) | location (um)"
foreach name [lsort [dict keys [dict get $synth top_nets]]] {
    set driver_cell ""
    foreach connection [dict get $synth top_nets $name] {
        lassign $connection cell pin type
        set master [[ord::get_db] findMaster $type]
        if {$master ne "NULL" && [[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
            set driver_cell $cell
            set driver_pin $pin
        }
    }
    set net [$block findNet [layout_name $name]]
    set how "by name"
    set inverted 0
    if {$net ne "NULL"} {
        incr by_name
    } elseif {[$block findInst [layout_name $driver_cell]] ne "NULL"} {
        set net [[[$block findInst [layout_name $driver_cell]] findITerm $driver_pin] getNet]
        set how "through its driver"
        incr by_driver
    } else {
        foreach candidate [lsort -integer -index 2 [repeated_nets $synth $name]] {
            lassign $candidate other inverted steps
            set net [$block findNet [layout_name $other]]
            if {$net ne "NULL"} {
                set how [format "as %s, %s, %d buffers or inverters away" $other [expr {$inverted ? "inverted" : "same value"}] $steps]
                incr by_repeater
                incr inverted_taps $inverted
                break
            }
        }
    }
    if {$net eq "NULL"} {
        lappend lost $name
        puts "eco_b: $name | not found | | $driver_cell | |"
        continue
    }
    set driver [driver_of $net]
    set inst [$driver getInst]
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    lassign [$inst getLocation] x y
    set pass [expr {[string match *u_upward_pass* $name] ? "upward" : "downward"}]
    dict lappend clips $pass [dict create name $name net $net x $x y $y \
        rise [get_property $pin arrival_max_rise] fall [get_property $pin arrival_max_fall] \
        slack [get_property $pin slack_max] inverted $inverted]
    set same [expr {[$inst getName] eq [layout_name $driver_cell] ? "" : " (synthesized driver $driver_cell)"}]
    puts [format "eco_b: %s | %s | %s | %s/%s%s | %.1f, %.1f, %.1f | %s %s" $name $how [shown [$net getName]] \
        [shown [$inst getName]] [[$driver getMTerm] getName] $same \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] [get_property $pin slack_max] \
        [microns $x] [microns $y]]
}
puts "eco_b: [dict size [dict get $synth top_nets]] clip nets synthesized, $by_name found by name, $by_driver through their driver, $by_repeater through buffers or inverters ($inverted_taps of them inverted), [llength $lost] lost"
if {[dict size [dict get $synth top_nets]] == 0} {
    error "the synthesized netlist has no clip nets"
}
if {[llength $lost]} {
    error "[llength $lost] clip nets not found in the layout"
}

# Clock leaves
# A register's leaf is the net on its clock pin. Walking up through buffers and inverters gives the root
# port and whether a clock gate lies between.
set leaf_root {}
proc leaf_of {net} {
    global leaf_root
    if {[dict exists $leaf_root [$net getName]]} {
        return [dict get $leaf_root [$net getName]]
    }
    set gated 0
    set walk $net
    while 1 {
        set driver [driver_of $walk]
        if {$driver eq "NULL"} {
            set root [lindex [lmap bterm [$walk getBTerms] { $bterm getName }] 0]
            break
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            set gated 1
        }
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} {
            set root [[$driver getInst] getName]
            break
        }
        set walk [$input getNet]
    }
    dict set leaf_root [$net getName] [list $root $gated]
    return [list $root $gated]
}

set registers {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} continue
    lappend registers $inst
}
puts "eco_b: [llength $registers] registers"

# Scan chains as stitched
set chain_of {}
set record [open $::env(ECO_SCAN_CHAINS)]
while {[gets $record line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] chain position clock polarity name
    dict set chain_of $name [list $chain $position]
}
close $record

# The ungated leaf of a clock nearest to a point, with the register that shows it and its chain
proc nearest_leaf {clock x y} {
    global registers chain_of
    set best ""
    set best_distance 1e18
    foreach inst $registers {
        lassign [$inst getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance >= $best_distance} continue
        set net [[$inst findITerm CLK] getNet]
        lassign [leaf_of $net] root gated
        if {$root ne $clock || $gated} continue
        set best $inst
        set best_distance $distance
    }
    set net [[$best findITerm CLK] getNet]
    set leaf_driver [driver_of $net]
    set driver_pin [get_pins [[$leaf_driver getInst] getName]/[[$leaf_driver getMTerm] getName]]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set worst_slew 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst_slew [expr {max($worst_slew, [get_property $sink slew_max])}]
    }
    set leaf_name [$net getName]
    with_output_to_variable report "report_net -digits 2 $leaf_name"
    if {![regexp {Total capacitance: \S+-(\S+)} $report -> capacitance]} {
        error "no capacitance for $leaf_name: $report"
    }
    set chain "none"
    if {[dict exists $chain_of [$best getName]]} {
        lassign [dict get $chain_of [$best getName]] chain position
        set chain "$chain after position $position"
    }
    return [dict create leaf [$net getName] driver [[$leaf_driver getInst] getName] \
        master [[[$leaf_driver getInst] getMaster] getName] sinks $sinks \
        slew [get_property $driver_pin slew_max] sink_slew $worst_slew capacitance $capacitance register [$best getName] \
        distance [expr {double($best_distance) / $::dbu}] chain $chain]
}

# Room near a point
# Sites of the rows inside a square, against the cells placed there. Fill and decap cells can make way
# for new cells; logic and taps stay. A gap is a run of such sites between two cells that stay.
proc room {x y half flop_sites} {
    global block
    set x0 [expr {$x - $half}]
    set x1 [expr {$x + $half}]
    set y0 [expr {$y - $half}]
    set y1 [expr {$y + $half}]
    set sites 0
    set site_width 0
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
        set site_width [[$row getSite] getWidth]
        set low [expr {max($x0, [$box xMin])}]
        set high [expr {min($x1, [$box xMax])}]
        if {$high > $low} {
            incr sites [expr {($high - $low) / $site_width}]
            dict set rows [$box yMin] [list [list $low $low] [list $high $high]]
        }
    }
    set used [dict create logic 0 fill 0 decap 0 tap 0]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        if {[[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        set low [expr {max($x0, [$box xMin])}]
        set high [expr {min($x1, [$box xMax])}]
        set width [expr {($high - $low) / $site_width}]
        if {[string match FILLER* $master]} {
            dict incr used fill $width
        } elseif {[string match DECAP* $master]} {
            dict incr used decap $width
        } else {
            dict incr used [expr {[string match TAPCELL* $master] ? "tap" : "logic"}] $width
            if {[dict exists $rows [$box yMin]]} {
                dict set rows [$box yMin] [concat [dict get $rows [$box yMin]] [list [list $low $high]]]
            }
        }
    }
    set flop_gaps 0
    set gate_gaps 0
    dict for {row kept} $rows {
        set edge ""
        foreach interval [lsort -integer -index 0 $kept] {
            lassign $interval low high
            if {$edge ne "" && $low > $edge} {
                set gap [expr {($low - $edge) / $site_width}]
                incr flop_gaps [expr {$gap / $flop_sites}]
                incr gate_gaps [expr {$gap / 6}]
            }
            set edge [expr {$edge eq "" ? $high : max($edge, $high)}]
        }
    }
    set empty [expr {$sites - [dict get $used logic] - [dict get $used fill] - [dict get $used decap] - [dict get $used tap]}]
    return [dict create sites $sites {*}$used empty $empty flop_gaps $flop_gaps gate_gaps $gate_gaps]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set flop_sites [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth] / $site_width}]
puts "eco_b: SDFHx1 takes $flop_sites sites of [format %.3f [expr {double($site_width) / $dbu}]] um"

# Where the new cells go
# The OR tree and held flag of each pass sit at the clip driver nearest the middle of them all, which may
# otherwise fall on a macro. The synchronizers, the sticky bit and the clear path sit at STATUS bit 8 of
# the read data register.
set status_flop [$block findInst [layout_name {u_apb_registers.apb_prdata[8]$_SDFF_PP0_}]]
lassign [$status_flop getLocation] apb_x apb_y
set places [dict create apb [list $apb_x $apb_y]]
dict for {pass list} $clips {
    set xs [lmap clip $list { dict get $clip x }]
    set ys [lmap clip $list { dict get $clip y }]
    set mean_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set mean_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set nearest ""
    set nearest_distance 1e18
    foreach clip $list {
        set distance [expr {abs([dict get $clip x] - $mean_x) + abs([dict get $clip y] - $mean_y)}]
        if {$distance < $nearest_distance} {
            set nearest $clip
            set nearest_distance $distance
        }
    }
    dict set places $pass [list [dict get $nearest x] [dict get $nearest y]]
    set latest [tcl::mathfunc::max {*}[lmap clip $list { expr {max([dict get $clip rise], [dict get $clip fall])} }]]
    puts [format "eco_b: %s pass: %d clip nets, spread over x %s to %s um, y %s to %s um, middle %s %s um, latest arrival %.1f ps" \
        $pass [llength $list] [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::max {*}$xs]] \
        [microns [tcl::mathfunc::min {*}$ys]] [microns [tcl::mathfunc::max {*}$ys]] [microns $mean_x] [microns $mean_y] $latest]
    dict set places ${pass}_latest $latest
}

set half [expr {10 * $dbu}]
foreach place {upward downward apb} {
    lassign [dict get $places $place] x y
    set free [room $x $y $half $flop_sites]
    puts [format "eco_b: room within 10 um of the %s point (%s, %s um): %d sites, logic %d, taps %d, fill %d, decap %d, empty %d; gaps between kept cells take %d SDFHx1 or %d gates of six sites" \
        $place [microns $x] [microns $y] [dict get $free sites] [dict get $free logic] [dict get $free tap] \
        [dict get $free fill] [dict get $free decap] [dict get $free empty] [dict get $free flop_gaps] [dict get $free gate_gaps]]
}

# Leaves and chains for the new registers
set leaves {}
foreach {item clock place} {
    "upward held flag" clk upward
    "downward held flag" clk downward
    "clear synchronizer (2)" clk apb
    "flag synchronizers (4), sticky bit, clear request" pclk apb
} {
    lassign [dict get $places $place] x y
    set leaf [nearest_leaf $clock $x $y]
    dict set leaves $item $leaf
    puts [format "eco_b: %s: %s leaf %s from %s (%s), %d sinks, slew %.1f ps at the driver and at most %.1f ps at a sink (limit 70); register %s %.1f um away, chain %s" \
        $item $clock [shown [dict get $leaf leaf]] [shown [dict get $leaf driver]] [dict get $leaf master] \
        [dict get $leaf sinks] [dict get $leaf slew] [dict get $leaf sink_slew] [shown [dict get $leaf register]] \
        [dict get $leaf distance] [dict get $leaf chain]]
}

# Trial of the held flags
# The new cells are built in this session and timed at the corner: an inverter on each clip found
# inverted, four-input ORs over groups of four clips taken in order of height, and either a NOR root, the
# flag's next-state gate and the held flag on the leaf named above (one cycle), or a register after each
# OR on its nearest ungated leaf (staged, the root and flag then take the next cycle). The new nets have
# no wires, so each gets the platform's signal wire capacitance (0.173 fF/um) over its pins' half perimeter.
proc place_new {name master x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc join_new {name driver loads} {
    global block dbu
    set net [odb::dbNet_create $block $name]
    $driver connect $net
    set xs {}
    set ys {}
    foreach iterm [concat [list $driver] $loads] {
        if {$iterm ne $driver} {
            $iterm connect $net
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set_load [expr {0.173 * $length}] [get_nets $name]
    return $net
}

# Clip groups of a pass, each a list of {tap net, x, y}
proc clip_groups {pass prefix} {
    global clips
    set taps {}
    set index 0
    foreach pair [lsort -integer -index 0 [lmap clip [dict get $clips $pass] { list [dict get $clip y] $clip }]] {
        set clip [lindex $pair 1]
        set net [dict get $clip net]
        set driver [driver_of $net]
        lassign [[$driver getInst] getLocation] x y
        if {[dict get $clip inverted]} {
            set inverter [place_new ${prefix}_tap_$index INVx1_ASAP7_75t_R $x $y]
            [$inverter findITerm A] connect $net
            set net [join_new ${prefix}_tap_$index [$inverter findITerm Y] {}]
        }
        lappend taps [list $net $x $y]
        incr index
    }
    set groups {}
    for {set first 0} {$first < [llength $taps]} {incr first 4} {
        lappend groups [lrange $taps $first [expr {$first + 3}]]
    }
    return $groups
}

# An OR over one group, placed at the group's middle
proc group_or {name group} {
    set gx [expr {round([tcl::mathop::+ {*}[lmap tap $group { lindex $tap 1 }]] / double([llength $group]))}]
    set gy [expr {round([tcl::mathop::+ {*}[lmap tap $group { lindex $tap 2 }]] / double([llength $group]))}]
    set gate [place_new $name OR4x1_ASAP7_75t_R $gx $gy]
    foreach tap $group input {A B C D} {
        [$gate findITerm $input] connect [lindex $tap 0]
    }
    return $gate
}

set trial_slack {}
foreach pass {upward downward} {
    set groups [clip_groups $pass saturation_$pass]
    set leaf [dict get $leaves "$pass held flag"]
    lassign [[$block findInst [dict get $leaf register]] getLocation] flag_x flag_y
    set flag [place_new saturation_${pass}_flag SDFHx1_ASAP7_75t_R $flag_x $flag_y]
    [$flag findITerm CLK] connect [$block findNet [dict get $leaf leaf]]
    set next [place_new saturation_${pass}_next AOI21xp5_ASAP7_75t_R $flag_x $flag_y]
    join_new saturation_${pass}_next_state [$next findITerm Y] [list [$flag findITerm D]]
    join_new saturation_${pass}_held [$flag findITerm QN] [list [$next findITerm A2]]
    set root_master [expr {[llength $groups] > 2 ? "NOR4xp25_ASAP7_75t_R" : "NOR2xp33_ASAP7_75t_R"}]
    lassign [dict get $places $pass] root_x root_y
    set root [place_new saturation_${pass}_root $root_master $root_x $root_y]
    join_new saturation_${pass}_none [$root findITerm Y] [list [$next findITerm A1]]
    set index 0
    foreach group $groups {
        set gate [group_or saturation_${pass}_or_$index $group]
        join_new saturation_${pass}_any_$index [$gate findITerm Y] [list [$root findITerm [lindex {A B C D} $index]]]
        incr index
    }
    set pin [get_pins saturation_${pass}_flag/D]
    dict set trial_slack $pass [get_property $pin slack_max]
    puts [format "eco_b: %s pass, one cycle: %d OR4x1 under a %s, held flag D arrival %.1f ps, setup slack %.1f ps" \
        $pass [llength $groups] $root_master [get_property $pin arrival_max_rise] [get_property $pin slack_max]]
    report_checks -path_delay max -to $pin -format full -digits 1
}

set staged_slack 1e9
set index 0
foreach group [clip_groups upward saturation_upward_stage] {
    set gate [group_or saturation_upward_stage_or_$index $group]
    lassign [$gate getLocation] gx gy
    set leaf [nearest_leaf clk $gx $gy]
    dict set leaves "upward stage $index" $leaf
    set stage [place_new saturation_upward_stage_$index SDFHx1_ASAP7_75t_R $gx $gy]
    [$stage findITerm CLK] connect [$block findNet [dict get $leaf leaf]]
    join_new saturation_upward_stage_any_$index [$gate findITerm Y] [list [$stage findITerm D]]
    set pin [get_pins saturation_upward_stage_$index/D]
    puts [format "eco_b: upward pass, staged, group %d: leaf %s (%d sinks, %.1f ps), chain %s, stage D setup slack %.1f ps" \
        $index [shown [dict get $leaf leaf]] [dict get $leaf sinks] [dict get $leaf sink_slew] [dict get $leaf chain] \
        [get_property $pin slack_max]]
    set staged_slack [expr {min($staged_slack, [get_property $pin slack_max])}]
    incr index
}
puts [format "eco_b: upward pass, staged: worst stage setup slack %.1f ps" $staged_slack]

# The other new registers on their leaves, and the slew at every leaf that they load
# The timer leaves a pin that the parasitics do not know without load, so the slew of each leaf is scaled
# by its load: its clock pins and wire before, plus 0.45 fF and 3 um of clock wire (0.145 fF/um) for each
# new register.
set index 0
foreach {item count} {"clear synchronizer (2)" 2 "flag synchronizers (4), sticky bit, clear request" 6} {
    set leaf [dict get $leaves $item]
    lassign [[$block findInst [dict get $leaf register]] getLocation] x y
    for {set flop 0} {$flop < $count} {incr flop} {
        set register [place_new saturation_register_$index SDFHx1_ASAP7_75t_R $x $y]
        [$register findITerm CLK] connect [$block findNet [dict get $leaf leaf]]
        incr index
    }
}
set reported {}
dict for {item leaf} $leaves {
    set name [dict get $leaf leaf]
    if {$name in $reported} continue
    lappend reported $name
    set added 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {[string match saturation_* [[$iterm getInst] getName]]} {
            incr added
        }
    }
    set before [dict get $leaf capacitance]
    set after [expr {$before + $added * (0.45 + 3 * 0.145)}]
    puts [format "eco_b: leaf %s: %d sinks and %d new, %.1f fF to %.1f fF, worst sink slew %.1f ps, scaled %.1f ps, limit 70 ps" \
        [shown $name] [dict get $leaf sinks] $added $before $after [dict get $leaf sink_slew] \
        [expr {[dict get $leaf sink_slew] * $after / $before}]]
}

# The rest of the design with the trial cells loading the clip nets and leaves
set_false_path -to [get_pins {saturation_*_flag/D saturation_upward_stage_?/D saturation_register_*/D}]
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
puts "eco_b: existing paths with the trial cells loading the clip nets: [string trim $setup], [string trim $hold]"

# Cell count
# Four-input ORs reduce each pass's clips, with NOR roots for the flags' next-state gates. Long nets between
# the passes and the APB registers get a repeater every 60 um, and every new register is allowed two hold
# buffers, as the base design's scan and synchronizer hops needed.
proc tree_cells {inputs} {
    return [expr {($inputs + 1) / 3}]
}
set upward_tree [tree_cells [llength [dict get $clips upward]]]
set downward_tree [tree_cells [llength [dict get $clips downward]]]
set repeaters 0
lassign [dict get $places apb] ax ay
foreach pass {upward downward} {
    lassign [dict get $places $pass] px py
    set length [expr {double(abs($px - $ax) + abs($py - $ay)) / $dbu}]
    set per_net [expr {int(ceil($length / 60.0)) - 1}]
    puts [format "eco_b: %s pass to STATUS bit 8: %.1f um, %d repeaters on each of the flag and clear nets" $pass $length $per_net]
    incr repeaters [expr {2 * $per_net}]
}
set staged [expr {[dict get $trial_slack upward] < 0}]
set items [list \
    "inverters for clips found inverted" "INVx1" $inverted_taps \
    "upward OR tree" "OR4x1, NOR4xp25 root" $upward_tree \
    "downward OR tree" "OR4x1, NOR2xp33 root" $downward_tree \
    "upward OR stage registers, if the one-cycle tree fails" "SDFHx1" [expr {$staged ? ([llength [dict get $clips upward]] + 3) / 4 : 0}] \
    "held flags" "SDFHx1" 2 \
    "held flag next state" "AOI21xp5" 2 \
    "core reset or clear" "OR2x2" 1 \
    "clear synchronizer into clk" "SDFHx1" 2 \
    "flag synchronizers into pclk" "SDFHx1" 4 \
    "no synchronized flag" "NOR2xp33" 1 \
    "sticky bit" "SDFHx1" 1 \
    "sticky next state" "AOI21xp5, OR2x2" 2 \
    "write-1-to-clear decode" "AND3x1" 1 \
    "clear request, held until both flags read 0" "SDFHx1" 1 \
    "clear request next state" "NOR2xp33, OA21x2" 2 \
    "STATUS bit 8 read term" "AO21x1, INVx1" 2 \
    "STATUS select, if no net of the read decode serves" "NOR4xp25, AND3x1" 3 \
    "repeaters on the long nets" "BUFx2" $repeaters \
    "hold buffers, two a new register" "HB1xp67" [expr {2 * (10 + ($staged ? ([llength [dict get $clips upward]] + 3) / 4 : 0))}] \
]
set total 0
foreach {item cells count} $items {
    puts [format "eco_b: cells: %-56s %-24s %3d" $item $cells $count]
    incr total $count
}
puts "eco_b: count: $total instances added, 0 resized, 0 moved if the room above takes them; limit 600"
