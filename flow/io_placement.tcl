# Pin edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# The disparity pins stay above the macros that stand against the east edge of the core, and the stream
# input pins above any that stand against its west edge.
set east_top_of_row [$die yMin]
set west_top_of_row [$die yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$box xMax] >= [$core xMax] - $dbu} {
    set east_top_of_row [expr {max($east_top_of_row, [$box yMax])}]
  }
  if {[$box xMin] <= [$core xMin] + $dbu} {
    set west_top_of_row [expr {max($west_top_of_row, [$box yMax])}]
  }
}
set east_bottom [expr {$east_top_of_row / double($dbu) + 4.0}]
set east_top [expr {[$die yMax] / double($dbu) - 2.0}]
if {$west_top_of_row > [$die yMin]} {
  set west_region left:[expr {$west_top_of_row / double($dbu) + 4.0}]-[expr {[$die yMax] / double($dbu) - 2.0}]
} else {
  set west_region left:*
}

set_io_pin_constraint -region $west_region -pin_names [get_ports {cost_* luma_*}]
set_io_pin_constraint -region right:$east_bottom-$east_top -pin_names [get_ports {disp_*}]
set_io_pin_constraint -region top:* \
    -pin_names [get_ports {apb_* pclk presetn clk rst_n scan_*}]
