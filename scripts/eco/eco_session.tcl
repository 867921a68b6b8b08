# Routed layout in the timer at one corner, with the layout's parasitics, for the ECO counts

set platform $::env(FLOW_HOME)/platforms/asap7

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}

read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Names with a slash
# The weighted products are flattened late, so their cells and nets carry a '/' inside a flat name. The
# parasitics file writes that '/' bare, and the timer then reads it as a hierarchy divider and leaves
# about 11,000 drivers without wires. We replace the '/' by '|' in the layout and in a copy of the
# parasitics file, and turn it back into '/' wherever a name is printed.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] >= 0} {
        $object rename [string map {/ |} $name]
        incr renamed
    }
}
puts "eco: $renamed cell and net names with '/' renamed"

set source [open $::env(ECO_SPEF)]
set text [read $source]
close $source
set names_start [string first *NAME_MAP $text]
set spef $::env(ECO_WORK)/layout_renamed.spef
set target [open $spef w]
puts -nonewline $target [string range $text 0 [expr {$names_start - 1}]]
puts -nonewline $target [string map {/ |} [string range $text $names_start end]]
close $target
unset text

proc shown {name} {
    return [string map {| / \\[ [ \\] ]} $name]
}

# Cell libraries of the three flavours at the corner
set corner $::env(ECO_CORNER)
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {RVT LVT SLVT} {
    dict for {group date} $library_dates {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
    }
}

# The macros have a typical view only, which stands in at every corner.
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_spef $spef

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated drivers} $annotation -> bare_drivers
puts "eco: $bare_drivers drivers without parasitics"
