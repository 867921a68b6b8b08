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
# clock edge stays sharp. A tap next to the macro feeds its buffer straight. A gated macro clock is fed at its
# gate's clock pin instead, and may be fed from a net that no tree buffer reads (tap_net).
proc feed_macro_clock {block tree_inst buffer name step {pin A} {master ""} {tap_net ""}} {
  set dbu [$block getDbUnitsPerMicron]
  if {$master eq ""} {
    set master [$buffer getMaster]
  }
  lassign [$tree_inst getLocation] start_x start_y
  lassign [$buffer getLocation] end_x end_y
  set distance [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($dbu)}]
  set count [expr {$distance > $step / 2 ? int(ceil($distance / $step)) : 0}]
  set feeders {}
  set net [expr {$tap_net eq "" ? [[$tree_inst findITerm A] getNet] : $tap_net}]
  for {set k 0} {$k < $count} {incr k} {
    set feeder [odb::dbInst_create $block $master ${name}_feed_${k}_buffer]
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
  [$buffer findITerm $pin] connect $net
  estimate_parasitics -placement
  return $feeders
}

proc remove_feeders {buffer feeders {pin A}} {
  [$buffer findITerm $pin] disconnect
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
# Gated macro clocks
# Where flow/cts_macro_detach.tcl found a clock gate in front of a macro's clock pin, the gate drives a buffer
# of its own beside the pin, since the gate alone cannot drive the pin within the clock slew limit, and the
# gate is fed from a tap like an ungated macro's buffer. Gate and buffer take about 80 ps at SS, more than the
# taps near most macros leave, so a gate may also hang on a macro clock root that the clock port drives
# beside the tree's root buffer. Where even that is late, the registers' tree starts behind delay buffers, one
# at a time, until every macro pin leads its earliest driver by macro_clock_lead. Each delay buffer also delays
# every gated register domain more at SS than at FF, so hold repair pays for them: the gates' feeders are spaced
# twice as far as the ungated macros' to keep the count low, and the gates take the tree buffers' Vt.
set gated_feeder_step 80.0

# The routed wires took up to 12 ps from the lead that the placement's estimate gave, so the gated pins aim that
# much earlier. The tree's root net already spans the die, and more loads on it broke the clock slew limit at its far
# ends, so the gates never tap it: the macro clock root beside its driver gives the same arrival on a net of its own.
set gate_lead_margin 10.0
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
proc earliest_driver {block inst_name} {
  set earliest ""
  foreach clock_pin [get_fanin -to [get_pins $inst_name/*] -startpoints_only -flat] {
    set driver_inst [$block findInst [get_full_name [get_property $clock_pin instance]]]
    if {![get_property $clock_pin is_register_clock] || ($driver_inst ne "NULL" && [[$driver_inst getMaster] isBlock])} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    utl::error FLW 942 "No register drives macro $inst_name."
  }
  return $earliest
}

# Taps for every gate, in order: the lowest tree net above the gate's nearest leaf that makes its macro early
# enough, else the macro clock root, else the earliest of them. Returns the worst shortfall in ps. The flow
# sources this file inside a procedure, so the caller's variables are taken by upvar.
proc hang_macro_gates {} {
  foreach variable {block gate_order gate_state taps taps_per_net macro_clock_lead gate_lead_margin gated_feeder_step
      macro_root macro_root_net root_inst own_clock_buffers} {
    upvar 1 $variable $variable
  }
  set shortfall -1e9
  set root_net [[$root_inst findITerm Y] getNet]
  set lead [expr {$macro_clock_lead + $gate_lead_margin}]
  foreach gate_name $gate_order {
    dict with gate_state $gate_name {}
    set driver_clock [earliest_driver $block $inst_name]
    set clock_pin [get_pins $inst_name/$pin_name]
    set candidates {}
    set tree_inst $nearest
    while {1} {
      set tree_net [[$tree_inst findITerm A] getNet]
      set driver [net_driver $tree_net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
          [[$driver getInst] getName] in $own_clock_buffers} {
        break
      }
      if {$tree_net ne $root_net &&
          (![dict exists $taps [$tree_net getName]] || [dict get $taps [$tree_net getName]] < $taps_per_net)} {
        lappend candidates $tree_inst
      }
      set tree_inst [$driver getInst]
    }
    lappend candidates $macro_root
    set best ""
    set early 0
    foreach tree_inst $candidates {
      set tap_net [expr {$tree_inst eq $macro_root ? $macro_root_net : ""}]
      set feeders [feed_macro_clock $block $tree_inst $gate $name $gated_feeder_step CLK [$buffer getMaster] $tap_net]
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$best eq "" || $arrival < [lindex $best 1]} {
        set best [list $tree_inst $arrival]
      }
      if {$arrival <= $driver_clock - $lead} {
        set early 1
        break
      }
      remove_feeders $gate $feeders CLK
    }
    if {!$early} {
      lassign $best tree_inst
      set tap_net [expr {$tree_inst eq $macro_root ? $macro_root_net : ""}]
      set feeders [feed_macro_clock $block $tree_inst $gate $name $gated_feeder_step CLK [$buffer getMaster] $tap_net]
      set arrival [get_property $clock_pin arrival_max_rise]
    }
    set tree_net [expr {$tree_inst eq $macro_root ? $macro_root_net : [[$tree_inst findITerm A] getNet]}]
    dict incr taps [$tree_net getName]
    dict set gate_state $gate_name feeders $feeders
    dict set gate_state $gate_name tap [$tree_net getName]
    dict set gate_state $gate_name arrival $arrival
    dict set gate_state $gate_name driver_clock $driver_clock
    set shortfall [expr {max($shortfall, $arrival - ($driver_clock - $lead))}]
  }
  return $shortfall
}

if {[llength $::macro_clock_gates] > 0} {
  set max_delay_buffers 4
  set gate_state [dict create]
  set gate_order {}
  set own_clock_buffers {}

  # Order, as for the ungated macros
  set order {}
  foreach entry $::macro_clock_gates {
    lassign $entry gate_name net_name gate_pins
    if {[llength $gate_pins] != 1} {
      utl::error FLW 944 "Clock gate $gate_name drives [llength $gate_pins] macro clock pins."
    }
    lassign [lindex $gate_pins 0] inst_name pin_name
    set box [[$block findInst $inst_name] getBBox]
    lappend order [list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}] $gate_name $net_name $inst_name $pin_name]
  }

  # Own buffer beside the pin, and the gate beside it, one site further out
  foreach entry [lsort -real -decreasing -index 0 $order] {
    lassign $entry distance gate_name net_name inst_name pin_name
    set inst [$block findInst $inst_name]
    set gate [$block findInst $gate_name]
    set leaves [leaf_buffers $block $net_name]
    if {[llength $leaves] == 0} {
      utl::error FLW 941 "Clock net $net_name has no leaf buffer for macro $inst_name."
    }
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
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

    set name [string map {. _} $inst_name]_${pin_name}_clock
    set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
    set macro_net [odb::dbNet_create $block $name]
    $macro_net setSigType CLOCK
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    $gate swapMaster $gate_master
    $iterm disconnect
    $iterm connect $macro_net
    [$buffer findITerm Y] connect $macro_net
    [$buffer findITerm A] connect $gated_net

    set macro_box [$inst getBBox]
    set step [expr {3 * $dbu}]
    if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {[$macro_box xMax] + $step}]
      set gate_x [expr {$x + [[$buffer getMaster] getWidth]}]
    } else {
      set x [expr {[$macro_box xMin] - $step - [[$buffer getMaster] getWidth]}]
      set gate_x [expr {$x - [[$gate getMaster] getWidth]}]
    }
    $buffer setLocation $x [expr {$pin_y - $step}]
    $buffer setPlacementStatus PLACED
    $gate setLocation $gate_x [expr {$pin_y - $step}]
    $gate setPlacementStatus PLACED
    lappend gate_order $gate_name
    dict set gate_state $gate_name [dict create inst_name $inst_name pin_name $pin_name nearest $nearest \
        name $name buffer $buffer gate $gate]
  }

  # Macro clock root beside the tree's root buffer, on the clock port's net
  set clock_net [$block findNet [lindex $order 0 2]]
  set root_inst ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set root_inst [$iterm getInst]
    }
  }
  if {$root_inst eq ""} {
    utl::error FLW 945 "No tree root buffer on clock net [$clock_net getName]."
  }
  lassign [$root_inst getLocation] root_x root_y
  set macro_root [odb::dbInst_create $block [$root_inst getMaster] macro_clock_root_buffer]
  set macro_root_net [odb::dbNet_create $block macro_clock_root]
  $macro_root_net setSigType CLOCK
  [$macro_root findITerm A] connect $clock_net
  [$macro_root findITerm Y] connect $macro_root_net
  $macro_root setLocation [expr {$root_x + [[$root_inst getMaster] getWidth]}] $root_y
  $macro_root setPlacementStatus PLACED
  lappend own_clock_buffers [$macro_root getName]
  estimate_parasitics -placement

  # Register tree delay
  set delay_buffers 0
  set shortfall [hang_macro_gates]
  while {$shortfall > 0 && $delay_buffers < $max_delay_buffers} {
    foreach gate_name $gate_order {
      dict with gate_state $gate_name {}
      remove_feeders $gate $feeders CLK
      dict incr taps $tap -1
    }
    set root_net [[$root_inst findITerm A] getNet]
    set delay [odb::dbInst_create $block [$root_inst getMaster] clock_delay_${delay_buffers}_buffer]
    set delay_net [odb::dbNet_create $block clock_delay_$delay_buffers]
    $delay_net setSigType CLOCK
    [$root_inst findITerm A] disconnect
    [$delay findITerm A] connect $root_net
    [$delay findITerm Y] connect $delay_net
    [$root_inst findITerm A] connect $delay_net
    $delay setLocation [expr {$root_x - ($delay_buffers + 1) * [[$root_inst getMaster] getWidth]}] $root_y
    $delay setPlacementStatus PLACED
    lappend own_clock_buffers [$delay getName]
    incr delay_buffers
    estimate_parasitics -placement
    set shortfall [hang_macro_gates]
  }

  foreach gate_name $gate_order {
    dict with gate_state $gate_name {}
    puts [format "Macro %s pin %s through %s clocked at %.1f ps from %s over %d feeders, above leaf %s; earliest driver %.1f ps" \
        $inst_name $pin_name $gate_name $arrival $tap [expr {[llength $feeders] / 2}] [$nearest getName] $driver_clock]
  }
  puts [format "Register tree behind %d delay buffers; worst macro lead short by %.1f ps" $delay_buffers \
      [expr {max($shortfall, 0.0)}]]
}

global_connect
