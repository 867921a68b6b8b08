# Abstract, netlist and pin table of a routed database

read_db $::env(VIEWS_ODB)

# Abstract
# Every layer that the block uses, M1 to M7, is blocked over the whole outline, so the chip routes over
# the block on M8 and above only.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Netlist
# Taps, fill and decaps have no timing view and no logic, so the netlist leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

# Pin table
# Signal pins get the die edge nearest to their shape. Supply pins are the M7 straps over the core.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set table [open $::env(VIEWS_PINS) w]
puts $table "pin\tdirection\tuse\tside\tlayer\tx_um\ty_um\tshapes"
foreach term [$block getBTerms] {
    set shapes {}
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes $box
        }
    }
    if {![llength $shapes]} {
        error "pin [$term getName] has no shape"
    }
    set box [lindex $shapes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set layers [lsort -unique [lmap shape $shapes { [$shape getTechLayer] getName }]]
    if {[$term getSigType] in {POWER GROUND}} {
        set side core
    } else {
        set gaps [dict create \
            west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    }
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d" [$term getName] [$term getIoType] [$term getSigType] \
        $side [join $layers ,] [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $shapes]]
}
close $table
