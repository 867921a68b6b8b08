# Technology, cell and macro abstracts, for a session that reads a DEF or a netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
