# ECO B on ECO A's routed database: the sticky saturation status of the patched RTL, cell by cell

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source [file join [file dirname [info script]] eco_start.tcl]
source $::env(ECO_SCRIPTS_DIR)/synth_netlist.tcl

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}

proc microns {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_location {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Existing nets
# Flops keep their synthesized names, and the kit's scan flop has only an inverting output, so a
# register is found by name and read as its complement.
proc register_complement {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO B: register $name is not in the layout"
    }
    set net [[$inst findITerm QN] getNet]
    lappend ::eco_nets $net
    return $net
}

# An input port's net behind the buffer that the flow put at the port, which also holds its hold delay
proc port_net {name} {
    global block
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "ECO B: no port $name"
    }
    set net [$port getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lappend ::eco_nets $net
    return $net
}

# The copy of a net, through buffers and inverters, with the wanted polarity and the driver nearest to a
# point. Copies that feed only scan inputs are left alone.
proc nearest_copy {net inverted point} {
    set found [dict create [$net getName] [list $net 0]]
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current flipped
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output eq "NULL" || [dict exists $found [$output getName]]} continue
            set copy [list $output [expr {$flipped ^ [string match INV* $master]}]]
            dict set found [$output getName] $copy
            lappend queue $copy
        }
    }
    set best NULL
    set best_distance 1e18
    foreach copy [dict values $found] {
        lassign $copy candidate flipped
        if {$flipped != $inverted} continue
        set functional [lmap iterm [$candidate getITerms] {
            expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]}
        }]
        if {[llength $functional] == 0} continue
        lassign [location_of [[driver_of $candidate] getInst]] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "ECO B: no copy of [$net getName] with polarity $inverted"
    }
    lappend ::eco_nets $best
    return $best
}

# New cells
# Each cell is made at the point where it is wanted and moved onto a free site later. Inputs are
# existing or new nets, and the output gets a net of its own under the cell's name.
set new_cells {}
set targets [dict create]

proc cell {name type point inputs} {
    global block db new_cells targets
    set master [$db findMaster ${type}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master [layout_name $name]]
    lappend new_cells $inst
    dict set targets [$inst getName] $point
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set output [expr {[string match SDFH* $type] ? "QN" : "Y"}]
    set net [odb::dbNet_create $block [layout_name ${name}_out]]
    [$inst findITerm $output] connect $net
    lappend ::eco_nets $net
    return $net
}

# A flop under its synthesized name, whose D input is connected later
proc flop {name point} {
    cell $name SDFHx1 $point {}
}

proc connect_d {name net} {
    global block
    [[$block findInst $name] findITerm D] connect $net
}

# Clip nets
# A net's name in the layout does not tell its polarity: where the flow turned a pair of inverters
# around, the name "clip" moved onto the complement, as on two upward group clips. Each clip is therefore
# traced in the synthesized netlist back through buffers and inverters to the logic cell that makes it,
# and taken in the layout from that cell's output, which keeps its name and function.
proc synthesized_drivers {file} {
    set drivers [dict create]
    set inputs [dict create]
    set cell ""
    set type ""
    set netlist [open $file]
    set module ""
    while {[gets $netlist line] >= 0} {
        if {[regexp {^module\s+([^\s(]+)} $line -> module]} continue
        if {$module ne "tree_aggregator"} continue
        if {[regexp {^\s+([A-Za-z]\w*_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s+\($} $line -> type cell]} {
            set cell [string trimleft $cell \\]
            continue
        }
        if {![regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} continue
        set net [string trim [string trimleft [string trim $net] \\]]
        if {$pin in {Y CON SN QN}} {
            dict set drivers $net [list $cell $type $pin]
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $type]} {
            dict set inputs $cell $net
        }
    }
    close $netlist
    return [list $drivers $inputs]
}
lassign [synthesized_drivers $::env(ECO_SYNTH_NETLIST)] synthesized_driver synthesized_input

proc clip_tap {name} {
    global block synthesized_driver synthesized_input
    set net $name
    set inverted 0
    while 1 {
        if {![dict exists $synthesized_driver $net]} {
            error "ECO B: the synthesized netlist has no driver for $net"
        }
        lassign [dict get $synthesized_driver $net] cell type pin
        if {![regexp {^(BUF|INV|HB)} $type]} break
        set inverted [expr {$inverted ^ [string match INV* $type]}]
        set net [dict get $synthesized_input $cell]
    }
    set inst [$block findInst [layout_name $cell]]
    if {$inst eq "NULL"} {
        error "ECO B: $cell, which makes $name, is not in the layout"
    }
    return [list [[$inst findITerm $pin] getNet] $inverted]
}

set lane_prefix(upward) u_aggregation_core.u_upward_pass.g_lane
set lane_prefix(downward) u_aggregation_core.u_downward_pass.g_lane
set taps [dict create]
set inverted_taps 0
foreach {pass adder} {upward u_cost_adder upward u_group_adder downward u_cost_adder} {
    for {set lane 0} {$lane < 8} {incr lane} {
        set name "$lane_prefix($pass)\[$lane\].u_lane.$adder.clip"
        lassign [clip_tap $name] net inverted
        lappend eco_nets $net
        incr inverted_taps $inverted
        dict set taps $pass $adder $lane [list $net $inverted [location_of [[driver_of $net] getInst]]]
    }
}
puts "eco_b: 24 clip nets traced to their logic cells, $inverted_taps of them taken as the complement"

# OR of four clips, placed among them
# Each clip is taken by a buffer at its driver, or an inverter where it was found as its complement, so
# that the long net to the OR does not load the lane's adder. Loaded directly, a downward lane's adder
# missed setup.
proc clip_or {name tap_list} {
    set inputs {}
    set points {}
    set index 0
    foreach tap $tap_list {
        lassign $tap net inverted point
        set net [cell ${name}_tap_$index [expr {$inverted ? "INVx1" : "BUFx2"}] $point [list A $net]]
        lappend inputs [lindex {A B C D} $index] $net
        lappend points $point
        incr index
    }
    return [cell $name OR4x1 [mean_location $points] $inputs]
}

proc pass_taps {pass adder lanes} {
    global taps
    return [lmap lane $lanes { dict get $taps $pass $adder $lane }]
}

# Taps of a pass in groups of four by height, for the ORs that no register follows
proc groups_by_height {tap_list} {
    set sorted [lsort -integer -index 1 [lmap tap $tap_list { list $tap [lindex $tap 2 1] }]]
    set sorted [lmap entry $sorted { lindex $entry 0 }]
    return [list [lrange $sorted 0 3] [lrange $sorted 4 7]]
}

# Places
set upward_points [lmap tap [concat [pass_taps upward u_cost_adder {0 1 2 3 4 5 6 7}] \
    [pass_taps upward u_group_adder {0 1 2 3 4 5 6 7}]] { lindex $tap 2 }]
set downward_points [lmap tap [pass_taps downward u_cost_adder {0 1 2 3 4 5 6 7}] { lindex $tap 2 }]
set upward_place [mean_location $upward_points]
set downward_place [mean_location $downward_points]
set status_register [$block findInst {u_apb_registers.apb_prdata[8]$_SDFF_PP0_}]
if {$status_register eq "NULL"} {
    error "ECO B: no register for STATUS bit 8 of the read data"
}
set apb_place [location_of $status_register]
puts "eco_b: upward logic at ([microns [lindex $upward_place 0]], [microns [lindex $upward_place 1]]) um,\
    downward at ([microns [lindex $downward_place 0]], [microns [lindex $downward_place 1]]) um,\
    APB side at ([microns [lindex $apb_place 0]], [microns [lindex $apb_place 1]]) um"

# Resets
# The flags and the upward stage take the passes' reset, the APB side its own. Each gate reads the copy
# of the reset tree nearest to it, in the complement that the flop gives.
set core_reset_n [register_complement {aggregation_reset$_DFF_P_}]
set apb_reset_n [register_complement {apb_reset$_DFF_P_}]
set upward_reset_n [nearest_copy $core_reset_n 0 $upward_place]
set downward_reset_n [nearest_copy $core_reset_n 0 $downward_place]
set apb_side_reset_n [nearest_copy $apb_reset_n 0 $apb_place]

# Pass windows
# A cost clip of the upward pass counts in stages 6 and 7 of a node, a group clip of the upward pass and
# a cost clip of the downward pass in stages 8 and 9. Each window sits at its pass's stage registers and
# drives a long net to the OR trees: with NAND2xp5 the downward one reached 345 ps of slew at SS, over the
# 320 ps limit, so the windows take NAND2x1.
proc stage_valid_n {pass stage} {
    return [register_complement "u_aggregation_core.u_${pass}_pass.stage_valid\[$stage\]\$_SDFF_PP0_"]
}

proc register_place {name} {
    global block
    return [location_of [$block findInst $name]]
}

set upward_cost_window [cell eco_b_upward_cost_window NAND2x1 \
    [register_place {u_aggregation_core.u_upward_pass.stage_valid[6]$_SDFF_PP0_}] \
    [list A [stage_valid_n upward 6] B [stage_valid_n upward 7]]]
set upward_group_window [cell eco_b_upward_group_window NAND2x1 \
    [register_place {u_aggregation_core.u_upward_pass.stage_valid[8]$_SDFF_PP0_}] \
    [list A [stage_valid_n upward 8] B [stage_valid_n upward 9]]]
set downward_window [cell eco_b_downward_window NAND2x1 \
    [register_place {u_aggregation_core.u_downward_pass.stage_valid[8]$_SDFF_PP0_}] \
    [list A [stage_valid_n downward 8] B [stage_valid_n downward 9]]]

# Upward cost clips, registered by groups of four lanes as the RTL has them
set stage_names {}
foreach group {0 1} {
    set lanes [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]]
    set group_taps [pass_taps upward u_cost_adder $lanes]
    set point [mean_location [lmap tap $group_taps { lindex $tap 2 }]]
    set any [clip_or eco_b_upward_cost_or_$group $group_taps]
    set next [cell eco_b_upward_cost_next_$group AND3x1 $point \
        [list A $any B $upward_cost_window C $upward_reset_n]]
    set name "u_aggregation_core.u_upward_pass.cost_clip_stage\[$group\]\$_SDFF_PP0_"
    set stage_n($group) [flop $name $point]
    connect_d $name $next
    lappend stage_names $name
}

# Upward flag
set group_ors {}
set index 0
foreach group_taps [groups_by_height [pass_taps upward u_group_adder {0 1 2 3 4 5 6 7}]] {
    lappend group_ors [clip_or eco_b_upward_group_or_$index $group_taps]
    incr index
}
set upward_flag {u_saturation_status.upward_flag$_SDFF_PP0_}
set upward_flag_n [flop $upward_flag $upward_place]
set upward_staged [cell eco_b_upward_staged NAND2xp5 $upward_place [list A $stage_n(0) B $stage_n(1)]]
set upward_grouped [cell eco_b_upward_grouped OA21x2 $upward_place \
    [list A1 [lindex $group_ors 0] A2 [lindex $group_ors 1] B $upward_group_window]]

# Downward flag
set group_ors {}
set index 0
foreach group_taps [groups_by_height [pass_taps downward u_cost_adder {0 1 2 3 4 5 6 7}]] {
    lappend group_ors [clip_or eco_b_downward_cost_or_$index $group_taps]
    incr index
}
set downward_flag {u_saturation_status.downward_flag$_SDFF_PP0_}
set downward_flag_n [flop $downward_flag $downward_place]
set downward_clipped [cell eco_b_downward_clipped OA21x2 $downward_place \
    [list A1 [lindex $group_ors 0] A2 [lindex $group_ors 1] B $downward_window]]

# Clear request into clk
# The kit's flop gives only the complement, so every stage of a synchronizer takes its input through an
# inverter.
set clear_request {u_saturation_status.clear_request$_SDFF_PP0_}
set clear_request_n [flop $clear_request $apb_place]
set clear_request_value [cell eco_b_clear_request_value INVx1 $apb_place [list A $clear_request_n]]

set clear_sync_0 {u_saturation_status.u_clear_sync.stages[0]$_DFF_P_}
set clear_sync_1 {u_saturation_status.u_clear_sync.stages[1]$_DFF_P_}
set clear_sync_0_n [flop $clear_sync_0 $apb_place]
connect_d $clear_sync_0 $clear_request_value
set clear_sync_1_n [flop $clear_sync_1 $apb_place]
connect_d $clear_sync_1 [cell eco_b_clear_sync_inverter INVx1 $apb_place [list A $clear_sync_0_n]]
set clear_sync [cell eco_b_clear_sync INVx3 $apb_place [list A $clear_sync_1_n]]

# Flags: set by a clip, held while the clear is not seen
set upward_held [cell eco_b_upward_held NOR2xp33 $upward_place [list A $upward_flag_n B $clear_sync]]
connect_d $upward_flag [cell eco_b_upward_flag_next OA31x2 $upward_place \
    [list A1 $upward_staged A2 $upward_grouped A3 $upward_held B1 $upward_reset_n]]
set downward_held [cell eco_b_downward_held NOR2xp33 $downward_place [list A $downward_flag_n B $clear_sync]]
connect_d $downward_flag [cell eco_b_downward_flag_next OA21x2 $downward_place \
    [list A1 $downward_clipped A2 $downward_held B $downward_reset_n]]

# Flags into pclk, the inverter of each first stage beside its flag to drive the long net
foreach {pass flag_n place} [list upward $upward_flag_n $upward_place downward $downward_flag_n $downward_place] {
    set first "u_saturation_status.u_${pass}_flag_sync.stages\[0\]\$_DFF_P_"
    set second "u_saturation_status.u_${pass}_flag_sync.stages\[1\]\$_DFF_P_"
    set first_n [flop $first $apb_place]
    connect_d $first [cell eco_b_${pass}_flag_value INVx3 $place [list A $flag_n]]
    set flag_sync_n($pass) [flop $second $apb_place]
    connect_d $second [cell eco_b_${pass}_flag_sync_inverter INVx1 $apb_place [list A $first_n]]
}

# Acknowledge
set acknowledge_0 {u_saturation_status.u_clear_acknowledge_sync.stages[0]$_DFF_P_}
set acknowledge_1 {u_saturation_status.u_clear_acknowledge_sync.stages[1]$_DFF_P_}
set acknowledge_0_n [flop $acknowledge_0 $apb_place]
connect_d $acknowledge_0 $clear_sync
set acknowledge_n [flop $acknowledge_1 $apb_place]
connect_d $acknowledge_1 [cell eco_b_acknowledge_inverter INVx1 $apb_place [list A $acknowledge_0_n]]

# STATUS decode
# STATUS is word 0x002: address bits 11:2 all 0 but bit 3. A clear is a completed, error-free write of
# 1 to bit 8.
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set address($bit) [port_net "apb_paddr\[$bit\]"]
}
set select_high [cell eco_b_select_high NOR4xp75 $apb_place \
    [list A $address(11) B $address(10) C $address(9) D $address(8)]]
set select_middle [cell eco_b_select_middle NOR4xp75 $apb_place \
    [list A $address(7) B $address(6) C $address(5) D $address(4)]]
set address_2_n [cell eco_b_address_2_n INVx1 $apb_place [list A $address(2)]]
set select_status [cell eco_b_select_status AND4x1 $apb_place \
    [list A $select_high B $select_middle C $address(3) D $address_2_n]]

set ready [cell eco_b_ready INVx1 $apb_place [list A [register_complement {u_apb_registers.ready$_SDFF_PP0_}]]]
set write_one [cell eco_b_write_one AND5x1 $apb_place [list A [port_net apb_psel] B [port_net apb_penable] \
    C [port_net apb_pwrite] D [port_net {apb_pwdata[8]}] E [register_complement {u_apb_registers.apb_pslverr$_SDFF_PP0_}]]]
set clear_n [cell eco_b_clear_n NAND3xp33 $apb_place [list A $select_status B $write_one C $ready]]
set clear [cell eco_b_clear INVx1 $apb_place [list A $clear_n]]

# Clear request: set by the write, dropped by the acknowledge, the write winning
set request_kept [cell eco_b_request_kept AO21x1 $apb_place \
    [list A1 $clear_request_value A2 $acknowledge_n B $clear]]
connect_d $clear_request [cell eco_b_request_next AND2x2 $apb_place [list A $request_kept B $apb_side_reset_n]]

set clear_request_delayed {u_saturation_status.clear_request_delayed$_SDFF_PP0_}
set clear_request_delayed_n [flop $clear_request_delayed $apb_place]
connect_d $clear_request_delayed [cell eco_b_request_delayed_next AND2x2 $apb_place \
    [list A $clear_request_value B $apb_side_reset_n]]

# Sticky bit: cleared by the write, set by a synchronized flag while no clear is pending
set saturation {u_saturation_status.saturation$_SDFFE_PP0P_}
set saturation_n [flop $saturation $apb_place]
set flag_seen [cell eco_b_flag_seen NAND2xp5 $apb_place [list A $flag_sync_n(upward) B $flag_sync_n(downward)]]
set no_pending [cell eco_b_no_pending AND3x1 $apb_place \
    [list A $clear_request_n B $clear_request_delayed_n C $acknowledge_n]]
set set_n [cell eco_b_saturation_set_n NAND2xp5 $apb_place [list A $flag_seen B $no_pending]]
set kept [cell eco_b_saturation_kept NAND2xp5 $apb_place [list A $saturation_n B $set_n]]
connect_d $saturation [cell eco_b_saturation_next AND3x1 $apb_place [list A $kept B $clear_n C $apb_side_reset_n]]

# STATUS bit 8 of the read data
# A read of STATUS in its setup phase, with the APB side out of reset, adds the bit to whatever the
# register's next state held before.
set old_next [[$status_register findITerm D] getNet]
lappend eco_nets $old_next
set not_access [cell eco_b_not_access NAND2xp5 $apb_place [list A [port_net apb_penable] B $ready]]
set read_one [cell eco_b_read_one NOR2xp33 $apb_place [list A [port_net apb_pwrite] B $saturation_n]]
set status_read [cell eco_b_status_read AND5x1 $apb_place [list A $read_one B $select_status \
    C [port_net apb_psel] D $not_access E $apb_side_reset_n]]
[$status_register findITerm D] disconnect
[$status_register findITerm D] connect [cell eco_b_read_data_8 OR2x2 $apb_place [list A $old_next B $status_read]]

set flop_names [concat $stage_names [list $upward_flag $downward_flag $clear_request $clear_sync_0 $clear_sync_1 \
    "u_saturation_status.u_upward_flag_sync.stages\[0\]\$_DFF_P_" \
    "u_saturation_status.u_upward_flag_sync.stages\[1\]\$_DFF_P_" \
    "u_saturation_status.u_downward_flag_sync.stages\[0\]\$_DFF_P_" \
    "u_saturation_status.u_downward_flag_sync.stages\[1\]\$_DFF_P_" \
    $acknowledge_0 $acknowledge_1 $clear_request_delayed $saturation]]
puts "eco_b: [llength $new_cells] cells made, [llength $flop_names] of them flops"

# Clock leaves and scan chains
# Each new flop joins the ungated leaf of its clock that serves the nearest register of the chains, and
# follows that register in its chain. The second stage of a synchronizer follows its first.
proc leaf_clock {net} {
    global leaf_clocks
    if {[info exists leaf_clocks([$net getName])]} {
        return $leaf_clocks([$net getName])
    }
    set gated 0
    set clock ""
    set walk $net
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$walk getBTerms]
        if {[llength $ports]} {
            set clock [[lindex $ports 0] getName]
            break
        }
        set driver [driver_of $walk]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set walk [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set walk [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    set leaf_clocks([$net getName]) [list $clock $gated]
    return [list $clock $gated]
}

set record_path $::env(RESULTS_DIR)/scan_chains.tsv
set record [open $record_path]
set record_header {}
set chains [dict create]
while {[gets $record line] >= 0} {
    if {[string match #* $line]} {
        lappend record_header $line
        continue
    }
    lassign [split $line \t] chain position clock polarity name
    dict lappend chains $chain $name
    set chain_clock($chain) $clock
    set chain_of($name) $chain
}
close $record

proc nearest_register {clock point} {
    global block chain_of
    set best NULL
    set best_distance 1e18
    foreach name [array names chain_of] {
        set inst [$block findInst $name]
        lassign [location_of $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance >= $best_distance} continue
        lassign [leaf_clock [[$inst findITerm CLK] getNet]] root gated
        if {$root ne $clock || $gated} continue
        set best $inst
        set best_distance $distance
    }
    return $best
}

# Scan input pin that follows a register in its chain: the next flop's, or the chain's end cell
proc next_scan_input {chain name} {
    global block chains
    set order [dict get $chains $chain]
    set index [lsearch -exact $order $name]
    if {$index + 1 < [llength $order]} {
        return [[$block findInst [lindex $order [expr {$index + 1}]]] findITerm SI]
    }
    return [[$block findInst scan_chain_${chain}_end] findITerm A]
}

proc join_chain {flop_name clock after} {
    global block chains chain_of inserted eco_nets
    set inst [$block findInst $flop_name]
    set anchor [$block findInst $after]
    set chain $chain_of([$anchor getName])
    foreach pin {CLK SE} {
        set net [[$anchor findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        lappend eco_nets $net
    }
    set follower [next_scan_input $chain [$anchor getName]]
    set shift_net [$follower getNet]
    $follower disconnect
    [$inst findITerm SI] connect $shift_net
    $follower connect [[$inst findITerm QN] getNet]
    lappend eco_nets $shift_net
    set order [dict get $chains $chain]
    set index [lsearch -exact $order [$anchor getName]]
    dict set chains $chain [linsert $order [expr {$index + 1}] [$inst getName]]
    set chain_of([$inst getName]) $chain
    dict incr inserted $chain
    return $chain
}

set inserted [dict create]
set flop_clocks [list clk clk clk clk pclk clk clk pclk pclk pclk pclk pclk pclk pclk pclk]
set pairs [dict create \
    $clear_sync_1 $clear_sync_0 \
    "u_saturation_status.u_upward_flag_sync.stages\[1\]\$_DFF_P_" "u_saturation_status.u_upward_flag_sync.stages\[0\]\$_DFF_P_" \
    "u_saturation_status.u_downward_flag_sync.stages\[1\]\$_DFF_P_" "u_saturation_status.u_downward_flag_sync.stages\[0\]\$_DFF_P_" \
    $acknowledge_1 $acknowledge_0]
foreach name $flop_names clock $flop_clocks {
    if {[dict exists $pairs $name]} {
        set after [[$block findInst [dict get $pairs $name]] getName]
    } else {
        set anchor [nearest_register $clock [dict get $targets [layout_name $name]]]
        if {$anchor eq "NULL"} {
            error "ECO B: no ungated $clock leaf for $name"
        }
        set after [$anchor getName]
    }
    set chain [join_chain [layout_name $name] $clock $after]
    set leaf [[[$block findInst $name] findITerm CLK] getNet]
    puts "eco_b: $name on $clock leaf [$leaf getName], chain $chain after $after"
}

# Chain ends
# Each flop inverts, so a chain that grows by an odd count swaps its end between inverter and buffer,
# and every scan_out still repeats its scan_in. The buffer is wider, so the swapped cell is placed again
# like a new one, where it stood if the sites beside it are free.
set swapped_ends {}
dict for {chain count} $inserted {
    if {$count % 2 == 0} continue
    set end [$block findInst scan_chain_${chain}_end]
    set type [expr {[string match INV* [[$end getMaster] getName]] ? "BUFx2" : "INVx2"}]
    lassign [$end getLocation] x y
    set end_place([$end getName]) [list $x $y [$end getOrient]]
    $end setDoNotTouch 0
    $end swapMaster [$db findMaster ${type}_ASAP7_75t_R]
    $end setDoNotTouch 1
    dict set targets [$end getName] [list [expr {$x + [[$end getMaster] getWidth] / 2}] [expr {$y + $row_height / 2}]]
    lappend eco_nets [[$end findITerm A] getNet] [[$end findITerm Y] getNet]
    lappend swapped_ends $end
}

# Placement
# Every new cell goes to the free site nearest to where it is wanted. A site is free where only fill
# and decap cells stand; those in the way are removed, and the gaps left are filled again. No cell of
# the design moves.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || [[$inst getMaster] isBlock] || $inst in $swapped_ends} continue
    set box [$inst getBBox]
    set spacer [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $spacer $inst]
}

proc free_place {width point} {
    global rows row_cells row_height site_width
    lassign $point x y
    set best {}
    set best_cost 1e18
    foreach row_y [dict keys $rows] {
        set row_distance [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$row_distance > 20 * $row_height || $row_distance >= $best_cost} continue
        set blocked [lmap entry [expr {[dict exists $row_cells $row_y] ? [dict get $row_cells $row_y] : {}}] {
            expr {[lindex $entry 2] ? [continue] : [lrange $entry 0 1]}
        }]
        set blocked [lsort -integer -index 0 $blocked]
        foreach segment [dict get $rows $row_y] {
            lassign $segment low high row
            set edge $low
            foreach interval [concat $blocked [list [list $high $high]]] {
                lassign $interval start end
                if {$end <= $edge} continue
                set gap_end [expr {min($start, $high)}]
                if {$gap_end - $edge >= $width} {
                    set wanted [expr {$x - $width / 2}]
                    set site [expr {round(double($wanted - $low) / $site_width)}]
                    set left [expr {$low + $site * $site_width}]
                    set first_site [expr {$low + (($edge - $low + $site_width - 1) / $site_width) * $site_width}]
                    set last_site [expr {$low + (($gap_end - $width - $low) / $site_width) * $site_width}]
                    set left [expr {max($first_site, min($last_site, $left))}]
                    if {$left >= $first_site && $left <= $last_site} {
                        set cost [expr {abs($left + $width / 2 - $x) + $row_distance}]
                        if {$cost < $best_cost} {
                            set best [list $left $row_y $row]
                            set best_cost $cost
                        }
                    }
                }
                set edge [expr {max($edge, $end)}]
                if {$edge >= $high} break
            }
        }
    }
    return $best
}

set removed_spacers 0
set moved 0
foreach inst [concat $new_cells $swapped_ends] {
    set width [[$inst getMaster] getWidth]
    set place [free_place $width [dict get $targets [$inst getName]]]
    if {$place eq {}} {
        error "ECO B: no free site for [$inst getName]"
    }
    lassign $place left row_y row
    set kept {}
    foreach entry [dict get $row_cells $row_y] {
        lassign $entry low high spacer other
        if {$spacer && $high > $left && $low < $left + $width} {
            odb::dbInst_destroy $other
            incr removed_spacers
        } else {
            lappend kept $entry
        }
    }
    lappend kept [list $left [expr {$left + $width}] 0 $inst]
    dict set row_cells $row_y $kept
    set orient [$row getOrient]
    if {$inst in $swapped_ends} {
        lassign $end_place([$inst getName]) x y end_orient
        if {$row_y == $y} {
            set orient $end_orient
        }
        if {$left != $x || $row_y != $y || $orient ne $end_orient} {
            incr moved
        }
    }
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
puts "eco_b: [llength $new_cells] cells placed on $removed_spacers fill and decap cells' sites, which are filled again"

# Chain record for the scan shift bench
set record [open $record_path w]
foreach line $record_header {
    puts $record $line
}
puts $record "# ECO B's [llength $flop_names] flops joined by flow/eco_b.tcl"
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
    set position 0
    foreach name $order {
        puts $record [join [list $chain $position $chain_clock($chain) [expr {$position % 2 ? "inverted" : "same"}] $name] \t]
        incr position
    }
}
close $record

# Count against the limit of 600
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        incr added
    }
}
set resized [llength $swapped_ends]
puts "eco_b: count: $added cells added, $resized resized, $moved moved, [expr {$added + $resized + $moved}] in all; limit 600"

source [file join [file dirname [info script]] eco_finish.tcl]
