# gatesyn script: tree_aggregator at the slow corner

set top $env(SYN_TOP)
set out_dir $env(SYN_OUT)
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir/reports

set_thread_count $env(SYN_THREADS)

# Libraries
# The make include lists the cell libraries first, since the first file sets the units (ps, fF), and the
# macros' views, which are in ns, last.
foreach library $env(SYN_LIBS) {
    read_liberty $library
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cell choice
# The platform's own bars stay (the smallest drives and the scan flops). DFFHQx4 has no scan twin, and the
# layout swaps every flop for SDFH after the floorplan. Clock gates come only from the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers
# Every register of the RTL stays under its own name and polarity, so that the sign-off's comparison with
# the RTL and the equivalence check pair them one to one.
set_reset_inputs {rst_n presetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Each weighted product stays a module with its round input, which a rounding ECO will tie high.
set_keep_hierarchy -in_place weighted_product

# Sources and constraints
read_rtl -top $top {*}$env(SYN_FILES)
read_sdc -read_dir /opt/signoff $env(SYN_SDC)

# Margin for layout
# Synthesis times cells 5% later than the constraints do, to leave room for what placement, the clock
# tree and extraction add.
set_timing_derate -late 1.10 -cell_delay

set effort [expr {[info exists env(SYN_EFFORT)] ? $env(SYN_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out_dir/stages

# Results
write_netlist $out_dir/$top.v
write_register_record $out_dir/reports/registers.tsv
report_results > $out_dir/reports/results.txt
report_estimate -path_count 20 > $out_dir/reports/estimate.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_design_area > $out_dir/reports/area.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/reports/paths.txt
report_checks -path_count 200 -format end > $out_dir/reports/endpoints.txt
report_check_types -violators > $out_dir/reports/checks.txt
report_self_check > $out_dir/reports/self_check.txt
