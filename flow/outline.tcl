# Die and core outline from the netlist's area

if {[info exists ::env(DIE_AREA)] && [info exists ::env(CORE_AREA)]} {
  puts "Outline given: die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Area at the start
# Flops are counted at the size of their scan twin, which replaces them after the floorplan. Taps fill
# a fixed share of the core, measured on the first floorplans.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^DFFHQN(x[123]_ASAP7_75t_)} [$master getName] {SDFH\1}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The base sizes its core for 47% at the start. A level with an area cap (OUTLINE_DIE_AREA_MAX, um2) takes the
# largest outline on the grid within that cap and reports the start figure that follows.
set utilization 0.47
set tap_share 0.0033
set core_area [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]

# Shape
# The die is OUTLINE_ASPECT (2.5 unless given) times as wide as it is high. The core is inset by 2.16 um, a
# whole number of rows (0.27 um) and of M4 tracks (0.048 um), so that macros on the core's south edge have their
# M4 pins on track. The core is a whole number of rows high and of 0.432 um (8 sites, 9 M5 tracks) wide.
set aspect [expr {[info exists ::env(OUTLINE_ASPECT)] ? $::env(OUTLINE_ASPECT) : 2.5}]
set margin 2.16
if {[info exists ::env(OUTLINE_DIE_AREA_MAX)]} {
  # Rows from the height of a die of the cap's area at the aspect, then the widest core that keeps the die
  # within the cap.
  set die_area_max $::env(OUTLINE_DIE_AREA_MAX)
  set core_height [expr {floor((sqrt($die_area_max / $aspect) - 2 * $margin) / 0.27 + 1e-9) * 0.27}]
  set core_width [expr {floor(($die_area_max / ($core_height + 2 * $margin) - 2 * $margin) / 0.432 + 1e-9) * 0.432}]
} else {
  set core_height [expr {(sqrt(4.0 * $margin * $margin * ($aspect - 1) * ($aspect - 1) \
      + 4.0 * $aspect * $core_area) - 2.0 * $margin * ($aspect - 1)) / (2.0 * $aspect)}]
  set core_height [expr {round($core_height / 0.27) * 0.27}]
  set core_width [expr {round(($core_area / $core_height) / 0.432) * 0.432}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set start_share [expr {($cell_area + $macro_area) / ($core_width * $core_height) + $tap_share}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1, %.1f um2), %.1f%% at the start" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] [expr {100.0 * $start_share}]]
