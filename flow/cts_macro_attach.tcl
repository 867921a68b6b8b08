# Macro clock pins hung on the register tree, early against the registers that drive them

# Each macro that flow/cts_macro_detach.tcl took off gets a buffer of its own beside its clock pin, on the
# ungated part of the register tree. The buffer hangs on the lowest net above the nearest leaf at which the
# macro's clock comes at least macro_clock_lead before that of the earliest register that drives one of
# its inputs, at the slow corner. The macro inputs need 50 ps of hold at every corner, and the lead gives
# that without hold buffers. Register to macro paths pay for it in setup, and they have far more to spare
# than the macro read paths that gain it. A macro's clock pin loads as much as 25 registers, so it is
# never put straight on a tree net.
set macro_clock_lead 75.0
set feeder_step 40.0
set taps_per_net 5
set taps [dict create]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register_clock {iterm} {
  set master_name [[[$iterm getInst] getMaster] getName]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master_name]}]
}

# Leaf buffers of a clock
# Buffers are followed down from the clock's net; a clock gate ends the walk, since the macros are on the
# free-running clock.
proc leaf_buffers {block net_name} {
  set leaves {}
  set nets [list [$block findNet $net_name]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend nets $output
      foreach load [$output getITerms] {
        if {[is_register_clock $load]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# Feeders
# A macro's buffer is fed from the tap through a chain of buffers: the first beside the tree buffer that the
# tap net drives, then one every feeder_step at most, so that no tree net gets a long branch and every
# clock edge stays sharp. A tap next to the macro feeds its buffer straight.
proc feed_macro_clock {block tree_inst buffer name step} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [$tree_inst getLocation] start_x start_y
  lassign [$buffer getLocation] end_x end_y
  set distance [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($dbu)}]
  set count [expr {$distance > $step / 2 ? int(ceil($distance / $step)) : 0}]
  set feeders {}
  set net [[$tree_inst findITerm A] getNet]
  for {set k 0} {$k < $count} {incr k} {
    set feeder [odb::dbInst_create $block [$buffer getMaster] ${name}_feed_${k}_buffer]
    set feeder_net [odb::dbNet_create $block ${name}_feed_$k]
    $feeder_net setSigType CLOCK
    [$feeder findITerm A] connect $net
    [$feeder findITerm Y] connect $feeder_net
    $feeder setLocation [expr {round($start_x + ($end_x - $start_x) * $k / double($count))}] \
        [expr {round($start_y + ($end_y - $start_y) * $k / double($count))}]
    $feeder setPlacementStatus PLACED
    lappend feeders $feeder $feeder_net
    set net $feeder_net
  }
  [$buffer findITerm A] connect $net
  estimate_parasitics -placement
  return $feeders
}

proc remove_feeders {buffer feeders} {
  [$buffer findITerm A] disconnect
  foreach {feeder feeder_net} $feeders {
    odb::dbInst_destroy $feeder
    odb::dbNet_destroy $feeder_net
  }
}

set macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macros $inst_name [list $pin_name $net_name]
}

# Order
# The macros at the ends of the row are furthest from the upper levels of the tree, so they choose their
# taps first, before the nets near the middle are taken.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set order {}
dict for {inst_name pins} $macros {
  set box [[$block findInst $inst_name] getBBox]
  lappend order [list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}] $inst_name]
}

foreach entry [lsort -real -decreasing -index 0 $order] {
  set inst_name [lindex $entry 1]
  set pins [dict get $macros $inst_name]
  set inst [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  set leaves [leaf_buffers $block $net_name]
  if {[llength $leaves] == 0} {
    utl::error FLW 941 "Clock net $net_name has no leaf buffer for macro $inst_name."
  }

  # Nearest leaf to the macro's first clock pin
  set box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  # Clock of the registers that drive the macro
  set driver_clock ""
  foreach clock_pin [get_fanin -to [get_pins $inst_name/*] -startpoints_only -flat] {
    set driver_inst [$block findInst [get_full_name [get_property $clock_pin instance]]]
    if {![get_property $clock_pin is_register_clock] || ($driver_inst ne "NULL" && [[$driver_inst getMaster] isBlock])} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$driver_clock eq "" || $arrival < $driver_clock} {
      set driver_clock $arrival
    }
  }
  if {$driver_clock eq ""} {
    utl::error FLW 942 "No register drives macro $inst_name."
  }

  # Own buffer
  # It goes into the channel beside the pin, and detailed placement gives it its site.
  set name [string map {. _} $inst_name]_clock
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
  set macro_net [odb::dbNet_create $block $name]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $macro_net
  }
  set macro_box [$inst getBBox]
  set step [expr {3 * $dbu}]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + $step}]
  } else {
    set x [expr {[$macro_box xMin] - $step - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x [expr {$pin_y - $step}]
  $buffer setPlacementStatus PLACED

  # Tap point
  # Up from the nearest leaf's input net, one level at a time, until the macro is early enough; failing
  # that, the tap that clocked it earliest. The port's own net, with its weak driver, is never a tap, and
  # no net takes more than taps_per_net macros.
  set clock_pin [get_pins $inst_name/[lindex $pins 0 0]]
  set candidates {}
  set tree_inst $nearest
  while {1} {
    set tree_net [[$tree_inst findITerm A] getNet]
    set driver [net_driver $tree_net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {![dict exists $taps [$tree_net getName]] || [dict get $taps [$tree_net getName]] < $taps_per_net} {
      lappend candidates $tree_inst
    }
    set tree_inst [$driver getInst]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 943 "No tap on the clock tree is left for macro $inst_name."
  }
  set best ""
  set early 0
  foreach tree_inst $candidates {
    set feeders [feed_macro_clock $block $tree_inst $buffer $name $feeder_step]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$best eq "" || $arrival < [lindex $best 1]} {
      set best [list $tree_inst $arrival]
    }
    if {$arrival <= $driver_clock - $macro_clock_lead} {
      set early 1
      break
    }
    remove_feeders $buffer $feeders
  }
  if {!$early} {
    lassign $best tree_inst
    set feeders [feed_macro_clock $block $tree_inst $buffer $name $feeder_step]
    set arrival [get_property $clock_pin arrival_max_rise]
  }
  set tree_net [[$tree_inst findITerm A] getNet]
  dict incr taps [$tree_net getName]
  puts [format "Macro %s clocked at %.1f ps from %s over %d feeders, above leaf %s; earliest driver %.1f ps" \
      $inst_name $arrival [$tree_net getName] [expr {[llength $feeders] / 2}] [$nearest getName] $driver_clock]
}
global_connect
