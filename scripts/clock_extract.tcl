# Netlist and wire parasitics of the final layout for the clock checks

set platform $::env(CLOCK_PLATFORM)

# Technology, the three flavours' cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}

read_def $::env(CLOCK_DEF)

# The platform's rules hold a single RC corner, so this one file serves SS, TT and FF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CLOCK_SPEF)

# The timer reads the netlist of this same DEF. Taps, fill and decaps have no timing view.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CLOCK_NETLIST)
