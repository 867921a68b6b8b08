# Pin edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# The disparity pins stay above the macros that stand against the east edge of the core.
set row_top [$die yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] >= [$core xMax] - $dbu} {
    set row_top [expr {max($row_top, [$box yMax])}]
  }
}
set east_bottom [expr {$row_top / double($dbu) + 4.0}]
set east_top [expr {[$die yMax] / double($dbu) - 2.0}]

set_io_pin_constraint -region left:* -pin_names [get_ports {cost_* luma_*}]
set_io_pin_constraint -region right:$east_bottom-$east_top -pin_names [get_ports {disp_*}]
set_io_pin_constraint -region top:* \
    -pin_names [get_ports {apb_* pclk presetn clk rst_n scan_*}]
