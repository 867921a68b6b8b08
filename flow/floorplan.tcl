# Macro row along the south edge of the core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Columns
# West to east in the order of the data flow. Each column names its memory wrappers from the south up
# and the side that the macro pins face, towards the channel of the logic that drives them. A level may
# give its own columns in FLOORPLAN_COLUMNS.
set columns {
  {west {u_edge_list_0 u_edge_list_1 u_union_find}}
  {east {u_raw_cost_0}}
  {west {u_raw_cost_1}}
  {east {u_tree_order_0 u_tree_order_1}}
  {west {u_upward_accum}}
  {east {u_upward_result_0}}
  {west {u_upward_result_1}}
  {east {u_downward_cost}}
  {west {u_winner_0 u_winner_1}}
}
if {[info exists ::env(FLOORPLAN_COLUMNS)]} {
  set columns $::env(FLOORPLAN_COLUMNS)
}

# Channel shares
# One weight for each channel that pins face, west to east: luma input and tree builder, cost input,
# upward lanes, upward result muxes, downward lanes and winner select. A level may give its own in
# FLOORPLAN_CHANNEL_WEIGHTS.
set channel_weights {1.0 1.0 1.2 1.0 1.2}
if {[info exists ::env(FLOORPLAN_CHANNEL_WEIGHTS)]} {
  set channel_weights $::env(FLOORPLAN_CHANNEL_WEIGHTS)
}
set minimum_channel 15.0

# Back to back macros keep a gap that no row survives, so that no cell lands in it.
set back_gap 1.296
set stack_gap 1.0

# Macros by wrapper
# The macro of wrapper u_name is the block instance u_name.u_macro (or u_name/u_macro).
proc find_wrapper_macro {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^[string map {. \\.} $wrapper]\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Wrapper $wrapper has [llength $found] macros, not one."
  }
  return [lindex $found 0]
}

# Pin edge of a master in R0: west if its signal pins lie nearer its left edge
proc master_pin_side {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {$sum / $count < [$master getWidth] / 2.0} {
    return west
  }
  return east
}

set placed {}
set column_list {}
foreach column $columns {
  lassign $column side wrappers
  set insts {}
  set width 0.0
  foreach wrapper $wrappers {
    set inst [find_wrapper_macro $block $wrapper]
    lappend insts $inst
    lappend placed [$inst getName]
    set width [expr {max($width, [[$inst getMaster] getWidth] / double($dbu))}]
  }
  lappend column_list [list $side $insts $width]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed [$inst getName]] < 0} {
    utl::error FLW 902 "Macro [$inst getName] has no place in the macro row."
  }
}

# Gaps between columns
# A boundary is a channel where a column's pins face it, else a back gap (none at the core's edge).
set boundaries {}
set count [llength $column_list]
for {set i 0} {$i <= $count} {incr i} {
  set west_side [expr {$i > 0 ? [lindex $column_list [expr {$i - 1}] 0] : ""}]
  set east_side [expr {$i < $count ? [lindex $column_list $i 0] : ""}]
  if {$west_side eq "east" || $east_side eq "west"} {
    lappend boundaries channel
  } elseif {$i == 0 || $i == $count} {
    lappend boundaries edge
  } else {
    lappend boundaries back
  }
}

set macro_width 0.0
foreach column $column_list {
  set macro_width [expr {$macro_width + [lindex $column 2]}]
}
set back_count [llength [lsearch -all $boundaries back]]
set channel_count [llength [lsearch -all $boundaries channel]]
if {$channel_count != [llength $channel_weights]} {
  utl::error FLW 903 "$channel_count channels but [llength $channel_weights] channel weights."
}
set channel_total [expr {$core_right - $core_left - $macro_width - $back_count * $back_gap}]
set weight_total [tcl::mathop::+ {*}$channel_weights]

# Positions
# Columns sit on a 0.432 um grid (8 sites, 9 M5 tracks). A column against the east edge is flush with
# it. Stacks step up by whole multiples of 2.16 um (8 rows, 45 M4 tracks) to keep pins on track.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set x $core_left
set channel 0
set column_x {}
for {set i 0} {$i < $count} {incr i} {
  switch [lindex $boundaries $i] {
    channel {
      set width [expr {$channel_total * [lindex $channel_weights $channel] / $weight_total}]
      if {$width < $minimum_channel} {
        utl::error FLW 904 [format "Channel %d is %.1f um wide, under %.1f um." $channel $width $minimum_channel]
      }
      puts [format "Channel %d: %.1f um" $channel $width]
      set x [expr {$x + $width}]
      incr channel
    }
    back {
      set x [expr {$x + $back_gap}]
    }
  }
  set width [lindex $column_list $i 2]
  if {$i == $count - 1 && [lindex $boundaries end] eq "edge"} {
    lappend column_x [expr {$core_right - $width}]
  } else {
    lappend column_x [expr {round($x / 0.432) * 0.432}]
  }
  set x [expr {$x + $width}]
}

set column_top {}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $column_list $i] side insts width
  set x [lindex $column_x $i]
  set y $core_bottom
  foreach inst $insts {
    set master [$inst getMaster]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    set orientation [expr {[master_pin_side $master] eq $side ? "R0" : "MY"}]
    # Narrower macros of a stack line up on the pin edge
    set macro_x [expr {$side eq "west" ? $x : $x + $width - $macro_width}]
    place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-28s %-3s at %8.3f %8.3f, pins %s" [$inst getName] $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $side]
    set top [expr {$y + $macro_height}]
    set y [snap_up [expr {$top + $stack_gap}] 2.16]
    # Gap inside a stack
    if {$inst ne [lindex $insts end]} {
      create_blockage -region [list $x $top [expr {$x + $width}] $y]
    }
  }
  lappend column_top $top
}

# Back gaps
# Closed up to the lower of the two neighbouring columns
for {set i 1} {$i < $count} {incr i} {
  if {[lindex $boundaries $i] ne "back"} {
    continue
  }
  set gap_left [expr {[lindex $column_x [expr {$i - 1}]] + [lindex $column_list [expr {$i - 1}] 2]}]
  set gap_right [lindex $column_x $i]
  set top [expr {min([lindex $column_top [expr {$i - 1}]], [lindex $column_top $i])}]
  create_blockage -region [list $gap_left $core_bottom $gap_right $top]
}
