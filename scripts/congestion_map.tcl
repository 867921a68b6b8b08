# Trial global route of a placed DEF with the flow's routing settings, guides written for the congestion map
#   CONGESTION_DEF=3_place.def CONGESTION_GUIDES=out.guide openroad -exit scripts/congestion_map.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CONGESTION_DEF)

# As the platform's global route settings, with the flow's layers
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
global_route -allow_congestion -verbose
write_guides $::env(CONGESTION_GUIDES)
