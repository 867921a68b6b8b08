# Netlist of a placed or routed DEF, for the equivalence check
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}

read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
