# Clip cells kept for ECO B

# ECO B taps the carry out of each of the 24 saturating adders in the routed layout. Each clip net is
# traced back through buffers and inverters to the logic cell that makes it, and that cell is kept from
# resizing and remapping, so that the ECO finds it under its synthesized name and with its function. A level
# whose RTL holds ECO B already (KEEP_CLIPS = 0) has its clips wired and keeps nothing.
if {[info exists ::env(KEEP_CLIPS)] && !$::env(KEEP_CLIPS)} {
  puts "keep_clips: none kept, the clips are wired in the RTL"
  return
}
set block [ord::get_db_block]
set kept {}
foreach net [$block getNets] {
  if {![string match *.clip [$net getName]]} {
    continue
  }
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 912 "[$net getName] has no driver."
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  $driver setDoNotTouch 1
  lappend kept [$driver getName]
}
if {[llength $kept] != 24} {
  utl::error FLW 911 "Found [llength $kept] clip cells, not the 24 of the saturating adders."
}
puts "keep_clips: [llength $kept] clip cells kept from resizing and remapping"
