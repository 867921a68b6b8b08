# ECO A dry count: the tie cells on the weighted products' rounding inputs, and timing with them tied high

source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] synth_netlist.tcl]

set synth [read_synth_connections $::env(ECO_SYNTH_NETLIST) tree_aggregator round *.clip]

# Rounding inputs as synthesized
# Every cell that reads a product's round port, found in the layout under the product's name.
set round_loads {}
set missing {}
dict for {product module} [dict get $synth instances] {
    if {![string match weighted_product* $module]} continue
    foreach load [dict get $synth loads $module] {
        lassign $load cell pin
        set inst [$block findInst [layout_name $product]|$cell]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            lappend missing "$product/$cell/$pin"
            continue
        }
        lappend round_loads [$inst findITerm $pin]
    }
}
set products [llength [lsearch -all -glob [dict values [dict get $synth instances]] weighted_product*]]
puts "eco_a: $products weighted products, [llength $round_loads] cells read a round port, [llength $missing] not found in the layout"
foreach name $missing {
    puts "eco_a: missing $name"
}

# Constants in the layout
# Independently, every input that a tie cell drives, sorted into those inside a product and the rest.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set product_prefixes [lmap product [dict keys [dict get $synth instances]] { string cat [layout_name $product] | }]
set tied_in_products {}
set tied_elsewhere 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load_name [[$iterm getInst] getName]
        set inside 0
        foreach prefix $product_prefixes {
            if {[string first $prefix $load_name] == 0} {
                set inside 1
                break
            }
        }
        if {$inside} {
            lappend tied_in_products $iterm
        } else {
            incr tied_elsewhere
        }
    }
}
puts "eco_a: tie cells drive [llength $tied_in_products] inputs inside the products and $tied_elsewhere elsewhere"

set traced [lsort [lmap iterm $round_loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
set found [lsort [lmap iterm $tied_in_products { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
if {[llength $missing] || $traced ne $found} {
    error "the traced rounding inputs and the tied inputs inside the products differ"
}
puts "eco_a: the tied inputs inside the products are exactly the traced rounding inputs"

# Tie cells, their loads and the loads' outputs
set ties {}
set load_outputs {}
set dbu [$block getDbUnitsPerMicron]
puts "eco_a: tie cell | master | loads | load cell, pin, master | location (um)"
foreach iterm $round_loads {
    set net [$iterm getNet]
    set driver [driver_of $net]
    set tie [$driver getInst]
    set load [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
        error "[shown [$load getName]]/[[$iterm getMTerm] getName] is driven by [shown [$tie getName]], not a tie cell"
    }
    if {[lsearch -exact $ties $tie] < 0} {
        lappend ties $tie
    }
    lassign [$tie getLocation] x y
    set load_count [expr {[llength [$net getITerms]] - 1}]
    puts [format "eco_a: %s | %s | %d | %s, %s, %s | %.2f %.2f" [shown [$tie getName]] [[$tie getMaster] getName] \
        $load_count [shown [$load getName]] [[$iterm getMTerm] getName] [[$load getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach pin [get_pins -of_objects [get_cells [$load getName]] -filter "direction == output"] {
        lappend load_outputs $pin
    }
}
puts "eco_a: [llength $ties] tie cells drive the rounding inputs"

# Timing of the products
# The tie output starts no path, so its value matters only through the arcs that the constant turns off.
set product_outputs [get_pins -of_objects [get_cells -hierarchical {*u_product|* *u_share|*}] -filter "direction == output"]
puts "eco_a: [llength $product_outputs] output pins of product cells"

proc worst_over {pins property} {
    set worst 1e9
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin $property])}]
    }
    return $worst
}

proc timing_figures {label load_outputs round_loads product_outputs} {
    with_output_to_variable setup {report_worst_slack -max -digits 1}
    with_output_to_variable hold {report_worst_slack -min -digits 1}
    regexp {worst slack max (\S+)} $setup -> worst_setup
    regexp {worst slack min (\S+)} $hold -> worst_hold
    set through_setup [worst_over $load_outputs slack_max]
    set through_hold [worst_over $load_outputs slack_min]
    set products_setup [worst_over $product_outputs slack_max]
    set products_hold [worst_over $product_outputs slack_min]
    set values [lsort -unique [lmap iterm $round_loads { sta::pin_sim_logic_value [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }]]
    puts [format "eco_a: %s: worst setup %.1f ps, hold %.1f ps; through any product cell setup %.1f ps, hold %.1f ps; through the rounding cells setup %.1f ps, hold %.1f ps; rounding inputs at %s" \
        $label $worst_setup $worst_hold $products_setup $products_hold $through_setup $through_hold $values]
}

timing_figures "tied low (base)" $load_outputs $round_loads $product_outputs
set setup_before [lmap pin $load_outputs { get_property $pin slack_max }]
report_checks -path_delay max -through $load_outputs -format full -digits 1

# Tie swap
# A tie-high cell takes each tie-low cell's place and net. Its output pin is named differently, so the
# master cannot simply be swapped.
set tie_high [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set tie_low_width [[[lindex $ties 0] getMaster] getWidth]
puts "eco_a: tie-low width [expr {double($tie_low_width) / $dbu}] um, tie-high width [expr {double([$tie_high getWidth]) / $dbu}] um"
foreach tie $ties {
    set net [[$tie findITerm L] getNet]
    set name [$tie getName]
    lassign [$tie getLocation] x y
    set orientation [$tie getOrient]
    [$tie findITerm L] disconnect
    odb::dbInst_destroy $tie
    set high [odb::dbInst_create $block $tie_high $name]
    $high setLocation $x $y
    $high setOrient $orientation
    $high setPlacementStatus PLACED
    [$high findITerm H] connect $net
}

timing_figures "tied high (ECO A)" $load_outputs $round_loads $product_outputs
set largest_change 0
foreach pin $load_outputs before $setup_before {
    set change [expr {[get_property $pin slack_max] - $before}]
    if {abs($change) > abs($largest_change)} {
        set largest_change $change
    }
}
puts [format "eco_a: largest change of setup slack at a rounding cell output: %+.1f ps" $largest_change]
report_checks -path_delay max -through $load_outputs -format full -digits 1

puts "eco_a: count: [llength $ties] tie-high cells added in place of [llength $ties] tie-low cells, 0 resized, 0 moved, [llength $ties] nets rerouted"
