# ECO A on the base's routed database: every weighted product's rounding input from 0 to 1

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source [file join [file dirname [info script]] eco_start.tcl]

# Rounding inputs
# The synthesized netlist of the base names every cell that reads a product's round port; the layout keeps
# those cells under the product's path with a '/' before the cell's own name.
source $::env(ECO_SCRIPTS_DIR)/synth_netlist.tcl
set synth [read_synth_connections $::env(ECO_SYNTH_NETLIST) tree_aggregator round *.clip]

set round_inputs {}
dict for {product module} [dict get $synth instances] {
    if {![string match weighted_product* $module]} continue
    foreach load [dict get $synth loads $module] {
        lassign $load cell pin
        set inst [$block findInst [layout_name $product]/$cell]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            error "ECO A: $product/$cell/$pin reads round in the synthesized netlist and is not in the layout"
        }
        lappend round_inputs [$inst findITerm $pin]
    }
}

# Each of them must hang on a tie-low cell of its own, with no other load.
set ties {}
foreach iterm $round_inputs {
    set net [$iterm getNet]
    set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
    set tie [[lindex $drivers 0] getInst]
    if {[llength $drivers] != 1 || ![string match TIELO* [[$tie getMaster] getName]]} {
        error "ECO A: [$net getName] is not driven by a tie-low cell alone"
    }
    if {[lsearch -exact $ties $tie] < 0} {
        lappend ties $tie
    }
}
puts "eco_a: [llength $round_inputs] rounding inputs on [llength $ties] tie-low cells"

# Tie swap
# The tie-high cell has the same width, but its output pin has another name, so each tie-low cell is
# replaced by a new cell in the same place, and its short net is routed again.
set tie_high [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set index 0
foreach tie $ties {
    set iterm [$tie findITerm L]
    set net [$iterm getNet]
    lassign [$tie getLocation] x y
    set orientation [$tie getOrient]
    $iterm disconnect
    odb::dbInst_destroy $tie

    set high [odb::dbInst_create $block $tie_high eco_a_round_tie_$index]
    $high setOrient $orientation
    $high setLocation $x $y
    $high setPlacementStatus PLACED
    [$high findITerm H] connect $net
    lappend eco_nets $net
    incr index
}
puts "eco_a: count: $index cells added, $index removed, 0 resized, 0 moved"

source [file join [file dirname [info script]] eco_finish.tcl]
