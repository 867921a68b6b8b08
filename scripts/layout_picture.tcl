# Picture of a placed or routed DEF: LAYOUT_DEF=X.def LAYOUT_PNG=X.png openroad -exit scripts/layout_picture.tcl

proc draw_view {png_file width heat_map} {
  gui::fit

  # Cells, macros, blockages and pins; the supply grid and wires stay hidden so that the floorplan reads.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  if {$heat_map ne ""} {
    gui::set_display_controls "Heat Maps/$heat_map" visible true
  }
  save_image -width $width $png_file
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 2000}]
set heat_map [expr {[info exists ::env(LAYOUT_HEAT_MAP)] ? $::env(LAYOUT_HEAT_MAP) : ""}]
gui::show [list draw_view $::env(LAYOUT_PNG) $width $heat_map] false
if {![file exists $::env(LAYOUT_PNG)]} {
  puts stderr "layout picture: no image written"
  exit 1
}
