# Wire parasitics of a final DEF, extracted as sign-off extracts them

set platform $::env(VIEWS_PLATFORM)
source [file join [file dirname [info script]] views_lef.tcl]
read_def $::env(VIEWS_DEF)

# Via resistance
# The cut layers of the technology LEF carry no resistance, so a database read from it extracts every via as
# a short. Sign-off uses the kit's values, which the platform's RC settings give per via layer in kOhm.
set settings [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name resistance]} {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            error "$platform/setRC.tcl names via layer $name, which the technology LEF lacks"
        }
        $layer setResistance [expr {$resistance * 1000.0}]
        incr vias
    }
}
close $settings
if {!$vias} {
    error "$platform/setRC.tcl gives no via resistance"
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts [format "via %s %.1f ohm" [$layer getName] [$layer getResistance]]
    }
}

# Extraction
# The kit's rules hold one RC corner, which serves SS, TT and FF alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)

# Netlist of this same DEF, for a session that times it with these parasitics
if {[info exists ::env(VIEWS_NETLIST)]} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
}
