# End of an ECO stage: the touched nets routed again, checks, and the database for the final report

# Global and detailed route of the touched nets
# Only the nets whose pins changed lose their wires. The detailed router then routes them and repairs
# what they meet, and leaves every other wire in place.
foreach net [lsort -unique $eco_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Checks
global_connect
check_placement -verbose
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "eco: unrouted net [$net getName]"
        incr unrouted
    }
}
if {$unrouted} {
    error "ECO: $unrouted nets without wires"
}
set violations [detailed_route_num_drvs]
if {$violations} {
    error "ECO: $violations router violations remain"
}
puts "eco: [llength [lsort -unique $eco_nets]] nets routed again, 0 router violations"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: done"
