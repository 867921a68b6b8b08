# ECO C on ECO B's routed database: CONTROL.ROUNDING from spare cells, by wiring alone

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source [file join [file dirname [info script]] eco_start.tcl]
source $::env(ECO_SCRIPTS_DIR)/synth_netlist.tcl

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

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

proc distance {inst point} {
    lassign [location_of $inst] x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc find_register {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO C: register $name is not in the layout"
    }
    return $inst
}

# Existing nets
# The kit's scan flop gives only the complement of its register.
proc register_complement {name} {
    set net [[[find_register $name] findITerm QN] getNet]
    lappend ::eco_nets $net
    return $net
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "ECO C: no port $name"
    }
    set net [$port getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lappend ::eco_nets $net
    return $net
}

proc existing_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "ECO C: ECO B's net $name is not in the layout"
    }
    lappend ::eco_nets $net
    return $net
}

# The copy of a net through buffers and inverters, with the wanted polarity and the driver nearest to a point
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
        set driver [driver_of $candidate]
        if {$driver eq "NULL"} continue
        set candidate_distance [distance [$driver getInst] $point]
        if {$candidate_distance < $best_distance} {
            set best $candidate
            set best_distance $candidate_distance
        }
    }
    if {$best eq "NULL"} {
        error "ECO C: no copy of [$net getName] with polarity $inverted"
    }
    lappend ::eco_nets $best
    return $best
}

# Table copy enables
# A table bit's next state is an AND-OR-invert of the complements that the flops give: AOI22(source, load,
# own, hold) for the tables with a reset, where the load and hold enables already hold the reset, and OAI22 of
# the commit and its complement for the held table. An AO or OA gate with an inverter does the same. A rounding
# bit built on those enables loads, holds and resets exactly as its table does.
proc flop_behind {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [string map {\\ {}} [$inst getName]]
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Returns {load other}: for an AND-OR form the enables beside the source and beside the register itself, for an
# OR-AND form the enable beside the register (the load) and the one beside the source (its complement).
proc table_enables {register source} {
    set net [[[find_register $register] findITerm D] getNet]
    set inverted 0
    while 1 {
        set gate [[driver_of $net] getInst]
        set master [[$gate getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$gate findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$gate findITerm A] getNet]
        } else {
            break
        }
    }
    if {([regexp {^AOI(22|32|33)} $master] && !$inverted) || ([regexp {^AO(22|32|33)x} $master] && $inverted)} {
        set form and_or
    } elseif {([regexp {^OAI(22|32|33)} $master] && !$inverted) || ([regexp {^OA(22|32|33)x} $master] && $inverted)} {
        set form or_and
    } else {
        error "ECO C: the next state of $register comes from $master, not an AND-OR or OR-AND gate"
    }
    set groups [dict create]
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        dict lappend groups [string index [[$iterm getMTerm] getName] 0] [$iterm getNet]
    }
    set beside_source ""
    set beside_own ""
    dict for {group nets} $groups {
        set flops [lmap input $nets { flop_behind $input }]
        set others [lsort -unique [lmap input $nets flop $flops { expr {$flop eq "" ? $input : [continue]} }]]
        if {[llength $others] != 1} {
            error "ECO C: group $group of $master behind $register has [llength $others] enables"
        }
        if {[lsearch -exact $flops $source] >= 0} {
            set beside_source [lindex $others 0]
        } elseif {[lsearch -exact $flops $register] >= 0} {
            set beside_own [lindex $others 0]
        }
    }
    if {$beside_source eq "" || $beside_own eq ""} {
        error "ECO C: no enables found beside $source and $register behind $register"
    }
    lappend ::eco_nets $beside_source $beside_own
    puts "eco_c: enables of $register: $form, [$beside_source getName] beside the source, [$beside_own getName] beside itself"
    if {$form eq "and_or"} {
        return [list $beside_source $beside_own]
    }
    return [list $beside_own $beside_source]
}

# Spare cells
# A spare is taken where it is nearest to the point that its function wants. Its dont_touch and its tie net's
# are cleared, since its inputs leave the tie.
set used_spares {}

proc take_spare {pattern point} {
    set best NULL
    set best_distance 1e18
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || [lsearch -exact $::used_spares $name] >= 0} continue
        set candidate_distance [distance $inst $point]
        if {$candidate_distance < $best_distance} {
            set best $inst
            set best_distance $candidate_distance
        }
    }
    if {$best eq "NULL"} {
        error "ECO C: no spare left that matches $pattern"
    }
    lappend ::used_spares [$best getName]
    $best setDoNotTouch 0
    return $best
}

proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend ::eco_nets $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::eco_nets $net
}

# A spare gate of a kind: inputs from nets, the output onto a net of its own
proc gate {label kind point inputs} {
    set inst [take_spare "spare_*_$kind" $point]
    foreach {pin net} $inputs {
        rewire [$inst findITerm $pin] $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_tie [[$iterm getNet] getName]]} {
            error "ECO C: input [[$iterm getMTerm] getName] of [$inst getName] for $label is still tied"
        }
    }
    set net [odb::dbNet_create $::block eco_c_$label]
    [$inst findITerm Y] connect $net
    lappend ::eco_nets $net
    puts "eco_c: $label on [$inst getName] at ([microns [lindex [location_of $inst] 0]], [microns [lindex [location_of $inst] 1]]) um"
    return $net
}

# A spare flop of a clock: its clock leaf and chain stay, and its output net already carries the chain
proc flop {label clock point} {
    set inst [take_spare "spare_*_flop_$clock" $point]
    dict set ::flops $label $inst
    set net [[$inst findITerm QN] getNet]
    lappend ::eco_nets $net
    puts "eco_c: $label on [$inst getName] at ([microns [lindex [location_of $inst] 0]], [microns [lindex [location_of $inst] 1]]) um"
    return $net
}

proc connect_d {label net} {
    rewire [[dict get $::flops $label] findITerm D] $net
}

set flops [dict create]

# Places
set apb_read [find_register {u_apb_registers.apb_prdata[1]$_SDFF_PP0_}]
set apb_place [location_of $apb_read]
set pending_place [location_of [find_register {u_table_crossing.pending_table[0]$_SDFFE_PP1P_}]]
set upward_table {u_aggregation_core.u_upward_pass.upward_table[0]$_SDFFE_PP1P_}
set downward_table {u_aggregation_core.u_downward_pass.downward_table[0]$_SDFFE_PP1P_}
set upward_copy_place [location_of [find_register $upward_table]]
set downward_copy_place [location_of [find_register $downward_table]]

# Rounding inputs
# The synthesized netlist of the base names every cell that reads a product's round port. ECO A tied them high;
# here each pass's inputs move to that pass's rounding, the shares and the remainders' products of the downward
# pass apart.
set synth [read_synth_connections $::env(ECO_SYNTH_NETLIST) tree_aggregator round *.clip]
set round_loads [dict create upward {} share {} product {}]
dict for {product module} [dict get $synth instances] {
    if {![string match weighted_product* $module]} continue
    if {[string match *u_upward_pass.* $product]} {
        set group upward
    } elseif {[string match *u_downward_pass.*.u_share $product]} {
        set group share
    } elseif {[string match *u_downward_pass.*.u_product $product]} {
        set group product
    } else {
        error "ECO C: product $product is in neither pass"
    }
    foreach load [dict get $synth loads $module] {
        lassign $load cell pin
        set inst [$block findInst [layout_name $product]/$cell]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            error "ECO C: $product/$cell/$pin reads round in the synthesized netlist and is not in the layout"
        }
        dict lappend round_loads $group [$inst findITerm $pin]
    }
}
foreach group {upward share product} {
    set points [lmap iterm [dict get $round_loads $group] { location_of [$iterm getInst] }]
    set load_place($group) [mean_location $points]
    puts "eco_c: [llength $points] $group rounding inputs around\
        ([microns [lindex $load_place($group) 0]], [microns [lindex $load_place($group) 1]]) um"
}

# CONTROL.ROUNDING on pclk
# Loaded by the commit with bit 1 of the write data, set by the APB reset. The held table's next state gives the
# commit and its complement.
lassign [table_enables {u_apb_registers.held_table[0]$_DFFE_PP_} {u_apb_registers.similarity_table[0]$_SDFFE_PP1P_}] \
    commit commit_n
set rounding_n [flop rounding pclk $apb_place]
set rounding [gate rounding_value inv_1 $apb_place [list A $rounding_n]]
set write_data [port_net {apb_pwdata[1]}]
set apb_reset_n [nearest_copy [register_complement {apb_reset$_DFF_P_}] 0 $apb_place]
set rounding_kept_n [gate rounding_kept_n aoi22 $apb_place \
    [list A1 $commit A2 $write_data B1 $commit_n B2 $rounding]]
connect_d rounding [gate rounding_next nand2 $apb_place [list A $rounding_kept_n B $apb_reset_n]]

# CONTROL read
# A read of CONTROL in its setup phase, with the APB side out of reset, returns ROUNDING in bit 1. ECO B's STATUS
# decode gives address bits 11:4 and the access phase.
set read_address_n [gate read_address_n nand3 $apb_place \
    [list A [existing_net eco_b_select_high_out] B [existing_net eco_b_select_middle_out] C [port_net {apb_paddr[2]}]]]
set read_setup_n [gate read_setup_n nand3 $apb_place \
    [list A [port_net apb_psel] B [existing_net eco_b_not_access_out] C $apb_reset_n]]
set read_control [gate read_control nor3 $apb_place \
    [list A $read_address_n B $read_setup_n C [port_net {apb_paddr[3]}]]]
set read_rounding [gate read_rounding nor2 $apb_place [list A [port_net apb_pwrite] B $rounding_n]]
set read_bit_n [gate read_bit_n nand2 $apb_place [list A $read_control B $read_rounding]]
set old_next [[$apb_read findITerm D] getNet]
lappend eco_nets $old_next
set old_next_n [gate read_data_1_kept_n inv_1 $apb_place [list A $old_next]]
rewire [$apb_read findITerm D] [gate read_data_1_next nand2 $apb_place [list A $old_next_n B $read_bit_n]]

# Rounding copies on clk
# The pending bit is loaded with the pending table, each pass's bit with its table. Every bit holds its value
# on D, as the synthesized registers do, so each next state takes the complement of its source.
proc copy_bit {label register source source_n place} {
    lassign [table_enables $register $source] load hold
    set own_n [flop $label clk $place]
    connect_d $label [gate ${label}_next aoi22 $place [list A1 $source_n A2 $load B1 $own_n B2 $hold]]
    return $own_n
}
set pending_n [copy_bit pending {u_table_crossing.pending_table[0]$_SDFFE_PP1P_} \
    {u_apb_registers.held_table[0]$_DFFE_PP_} $rounding_n $pending_place]
set upward_n [copy_bit upward $upward_table {u_table_crossing.pending_table[0]$_SDFFE_PP1P_} $pending_n \
    $upward_copy_place]
set downward_n [copy_bit downward $downward_table $upward_table $upward_n $downward_copy_place]

# Delay registers
# Each plain stage takes the complement of the stage before through an inverter, so that it holds the value of its
# register in the RTL; they sit by the pass's copy. The last stage holds the complement in the RTL and is cloned
# here, one clone for each product on the nearest spare flop, mostly the one that the base keeps beside it, whose
# inverting output drives the rounding inputs with no gate between: the rounding row's carry ripples through the whole
# product in the same cycle, and a buffer and an inverter after the flop missed setup by 88 ps, one flop for four
# products 208 ps. A buffer beside the last plain stage drives the clones.
proc delay_line {label first_n count place} {
    set stage_n $first_n
    set outputs {}
    for {set stage 0} {$stage < $count} {incr stage} {
        set next_n [flop ${label}_$stage clk $place]
        connect_d ${label}_$stage [gate ${label}_${stage}_in inv_1 $place [list A $stage_n]]
        set stage_n $next_n
        lappend outputs $stage_n
    }
    return $outputs
}

proc drive_loads {label source_n group} {
    set buffered_n [gate ${label}_buffer buf_4 [location_of [[driver_of $source_n] getInst]] [list A $source_n]]
    set by_product [dict create]
    foreach iterm [dict get $::round_loads $group] {
        dict lappend by_product [lindex [split [string map {\\ {}} [[$iterm getInst] getName]] /] 0] $iterm
    }
    set index 0
    foreach product [lsort [dict keys $by_product]] {
        set cluster [dict get $by_product $product]
        set place [mean_location [lmap iterm $cluster { location_of [$iterm getInst] }]]
        set net [flop ${label}_$index clk $place]
        connect_d ${label}_$index $buffered_n
        foreach iterm $cluster {
            lappend ::tie_nets [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
        }
        incr index
    }
}

set upward_delay [delay_line upward_delay $upward_n 4 $upward_copy_place]
set downward_delay [delay_line downward_delay $downward_n 4 $downward_copy_place]

set tie_nets {}
drive_loads upward_round [lindex $upward_delay 3] upward
drive_loads share_round [lindex $downward_delay 1] share
drive_loads product_round [lindex $downward_delay 3] product

# ECO A's tie cells lose their loads: each keeps its place with its output left open.
set tie_count 0
foreach tie_net [lsort -unique $tie_nets] {
    if {[llength [$tie_net getITerms]] != 1} {
        error "ECO C: [$tie_net getName] still has loads"
    }
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match TIEHI* [[$tie getMaster] getName]]} {
        error "ECO C: [$tie_net getName] is driven by [$tie getName], not a tie-high cell"
    }
    if {[$tie_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$tie_net getWire]
    }
    [lindex [$tie_net getITerms] 0] disconnect
    odb::dbNet_destroy $tie_net
    incr tie_count
}
set eco_nets [lmap net $eco_nets { expr {[lsearch -exact $tie_nets $net] >= 0 ? [continue] : $net} }]

# Wiring only
if {[llength [$block getInsts]] != $start_cells} {
    error "ECO C: the cell count changed from $start_cells to [llength [$block getInsts]]"
}
puts "eco_c: [llength $used_spares] spare cells used: [lsort $used_spares]"
puts "eco_c: $tie_count tie cells of ECO A left open"
puts "eco_c: count: 0 cells added, 0 removed, 0 resized, 0 moved"

source [file join [file dirname [info script]] eco_finish.tcl]
