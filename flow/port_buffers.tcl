# Input port buffers beside their pins (compact derivative, before resizing)
#
# Global placement puts each input port's buffer where its load pulls it. In the compact outline the cost
# stream's capture registers went up to 65 um into the core, and their port buffers with them, so a pin's
# wire to its first cell grew to about 90 um. The hand-off timing model lumps that wire at the pin, and on
# two cost inputs it then missed the flat timing by up to 4 ps at the slow corner, beyond the views' bound.
# Each input port's buffer is therefore moved onto its pin, inside the core, before the resizer sizes it;
# detailed placement then puts it in the nearest free site, and the wire beyond it is the buffer's to drive.
# Clock ports have no port buffer, so the clock tree's root is left where the tree builder puts it.

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set longest 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^input[0-9]+$} [$inst getName]] || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    set longest [expr {max($longest, $distance)}]
    $inst setLocation $x $y
    incr moved
  }
}
if {$moved == 0} {
  utl::error FLW 931 "No input port buffer was found to move."
}
puts [format "Port buffers: %d moved onto their pins, the furthest by %.1f um" $moved \
    [expr {$longest / double([$block getDbUnitsPerMicron])}]]
