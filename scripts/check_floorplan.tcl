# Floorplan and scan targets on the placed design:
# CHECK_LEVEL=base|compact CHECK_FLOORPLAN_DEF=A.def CHECK_PLACED_DEF=B.def openroad -exit scripts/check_floorplan.tcl

set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
set placed_def $::env(CHECK_PLACED_DEF)
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# Targets by level
# CHECK_LEVEL is base (the default) or compact, the compact derivative. The compact level caps the die area,
# which sets its start figure, and gives each channel its own minimum width from west to east.
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "base"}]
switch -- $level {
  base {
    set die_area_limit ""
    set target_utilization 47.0
    set target_aspect 2.5
    set aspect_tolerance 0.1
    set macro_columns {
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
    set channel_minimums {}
  }
  compact {
    set die_area_limit 45100.0
    set target_utilization 56.0
    set target_aspect 2.5
    set aspect_tolerance 0.2
    set macro_columns {
      {east {u_union_find}}
      {west {u_edge_list_0 u_edge_list_1}}
      {east {u_raw_cost_0}}
      {west {u_raw_cost_1}}
      {east {u_tree_order_0 u_tree_order_1}}
      {west {u_upward_accum}}
      {east {u_upward_result_0}}
      {west {u_upward_result_1}}
      {east {u_downward_cost}}
      {west {u_winner_0 u_winner_1}}
    }
    # The floorplan snaps columns to 0.432 um, so each minimum is 1 um under the channel's planned width.
    set channel_minimums {25.0 17.0 25.0 20.0 26.0}
  }
  default {
    puts "FAIL: unknown check level '$level', not base or compact"
    puts "CHECK FLOORPLAN FAIL: 1"
    exit 1
  }
}
set utilization_tolerance 1.5
set minimum_channel 15.0
set halo 2.0
set pin_edges {
  {west {cost_* luma_*}}
  {east {disp_*}}
  {north {apb_* pclk presetn clk rst_n scan_*}}
}
set chain_clocks {clk clk clk clk clk clk clk pclk}
set top_layer M7

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "ok:   $message"
}
proc note {message} {
  puts "note: $message"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $placed_def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
# The aspect is the width west to east over the height, so a die turned on its side misses it.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
set text [format "outline %.2f x %.2f um, %.3f:1" $die_width $die_height $aspect]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  fail "$text, not within $aspect_tolerance of $target_aspect:1"
} else {
  pass $text
}
if {$die_area_limit ne ""} {
  set die_area [expr {$die_width * $die_height}]
  if {$die_area > $die_area_limit} {
    fail [format "die area %.1f um2, over %.1f um2" $die_area $die_area_limit]
  } else {
    pass [format "die area %.1f um2, at most %.1f um2" $die_area $die_area_limit]
  }
}

# Utilization at the start
# Cells, taps and macros of the floorplan DEF, before placement adds buffers, over the core.
set channel [open $floorplan_def]
set floorplan_text [read $channel]
close $channel
set start_area 0.0
regexp {\nCOMPONENTS.*?\nEND COMPONENTS} $floorplan_text components
foreach {line master_name} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)\s+[+;]} $components] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    continue
  }
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $start_area / $core_area}]
set text [format "utilization at the start %.1f%% (%.0f of %.0f um2)" $utilization $start_area $core_area]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail "$text, not within $utilization_tolerance of $target_utilization%"
} else {
  pass $text
}

# Macros
# One row along the south edge in the plan's order, each column's pins facing its channel.
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < $middle ? "west" : "east"}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set columns {}
set column_order {}
foreach column $macro_columns {
  lassign $column side wrappers
  set bottom ""
  set column_insts {}
  foreach wrapper $wrappers {
    set found {}
    foreach inst $macros {
      if {[regexp "^${wrapper}\[./\]" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      fail "wrapper $wrapper has [llength $found] macros"
      continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    lappend column_insts $inst
    if {[$inst getOrient] ni {R0 MY}} {
      fail "$name is turned to [$inst getOrient]"
    }
    set facing [pin_side $inst]
    if {$facing ne $side} {
      fail "$name has its pins to the $facing, not the $side"
    } else {
      pass "$name [$inst getOrient], pins $side"
    }
    if {$bottom eq ""} {
      set bottom $inst
    }
  }
  if {$bottom ne ""} {
    lappend column_order [list [[$bottom getBBox] xMin] [$bottom getName]]
    if {[[$bottom getBBox] yMin] != [$core yMin]} {
      fail "[$bottom getName] is not on the south edge of the core"
    }
  }
  lappend columns [list $side $wrappers $column_insts]
}
set expected [lmap item $column_order {lindex $item 1}]
set actual [lmap item [lsort -integer -index 0 $column_order] {lindex $item 1}]
if {$expected ne $actual} {
  fail "macro columns from west to east are $actual"
} else {
  pass "[llength $macros] macros in [llength $column_order] columns along the south edge, west to east in order"
}

# A column with its pins away from the core's edge stands against that edge, leaving no channel behind it.
lassign [lindex $columns 0] side wrappers insts
if {$side eq "east" && [llength $insts] > 0} {
  set edge [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]
  if {$edge != [$core xMin]} {
    fail [format "%s is %.3f um off the west edge of the core" [lindex $wrappers 0] [um [expr {$edge - [$core xMin]}]]]
  } else {
    pass "[lindex $wrappers 0] against the west edge of the core"
  }
}
lassign [lindex $columns end] side wrappers insts
if {$side eq "west" && [llength $insts] > 0} {
  set edge [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]]
  if {$edge != [$core xMax]} {
    fail [format "%s is %.3f um off the east edge of the core" [lindex $wrappers 0] [um [expr {[$core xMax] - $edge}]]]
  } else {
    pass "[lindex $wrappers 0] against the east edge of the core"
  }
}

# Channels: the free width in front of each pin edge, up to the next macro or the core's edge
set free_width [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set limit [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set limit [expr {max($limit, [$other_box xMax])}]
    } elseif {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set limit [expr {min($limit, [$other_box xMin])}]
    }
  }
  set width [um [expr {abs($side eq "west" ? [$box xMin] - $limit : $limit - [$box xMax])}]]
  dict set free_width $inst $width
  if {$width < $minimum_channel} {
    fail [format "channel at the %s pins of %s is %.1f um, under %.1f um" $side [$inst getName] $width $minimum_channel]
  }
}

# Each gap between columns, or between a column and the core's edge, that pins face is a channel. Its width is
# the narrowest free width in front of those pins.
set channel 0
set count [llength $columns]
for {set i 0} {$i <= $count} {incr i} {
  set west_column [expr {$i > 0 ? [lindex $columns [expr {$i - 1}]] : {}}]
  set east_column [expr {$i < $count ? [lindex $columns $i] : {}}]
  if {[lindex $west_column 0] ne "east" && [lindex $east_column 0] ne "west"} {
    continue
  }
  incr channel
  set facing {}
  if {[lindex $west_column 0] eq "east"} {
    lappend facing {*}[lindex $west_column 2]
  }
  if {[lindex $east_column 0] eq "west"} {
    lappend facing {*}[lindex $east_column 2]
  }
  set from [expr {$i > 0 ? [lindex $west_column 1 0] : "the core's west edge"}]
  set to [expr {$i < $count ? [lindex $east_column 1 0] : "the core's east edge"}]
  if {[llength $facing] == 0} {
    fail "channel $channel from $from to $to has no macro placed at it"
    continue
  }
  set width [tcl::mathfunc::min {*}[lmap inst $facing {dict get $free_width $inst}]]
  set text [format "channel %d from %s to %s %.1f um" $channel $from $to $width]
  if {[llength $channel_minimums] == 0} {
    note $text
  } elseif {$channel > [llength $channel_minimums]} {
    fail "$text, beyond the [llength $channel_minimums] channels planned"
  } elseif {$width < [lindex $channel_minimums [expr {$channel - 1}]]} {
    fail [format "%s, under %.1f um" $text [lindex $channel_minimums [expr {$channel - 1}]]]
  } else {
    pass [format "%s, at least %.1f um" $text [lindex $channel_minimums [expr {$channel - 1}]]]
  }
}
if {[llength $channel_minimums] > 0 && $channel != [llength $channel_minimums]} {
  fail "$channel channels, not [llength $channel_minimums]"
}

# Keep-outs
# No cell comes within the halo of a macro, so the gaps between macro backs and stacks stay empty.
set halo_dbu [expr {round($halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo_dbu && [$box xMin] < [$macro_box xMax] + $halo_dbu \
        && [$box yMax] > [$macro_box yMin] - $halo_dbu && [$box yMin] < [$macro_box yMax] + $halo_dbu} {
      if {$intruders < 10} {
        fail "[$inst getName] lies within $halo um of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $halo um of a macro"
} elseif {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells within $halo um of a macro"
}

# Pin edges
set wrong 0
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set edge ""
  foreach entry $pin_edges {
    foreach pattern [lindex $entry 1] {
      if {[string match $pattern $name]} {
        set edge [lindex $entry 0]
      }
    }
  }
  if {$edge eq ""} {
    continue
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box xMax] == 0 && [$box yMax] == 0} {
    fail "pin $name is not placed"
    incr wrong
    continue
  }
  set on [dict create \
      west [expr {[$box xMin] <= [$die xMin]}] east [expr {[$box xMax] >= [$die xMax]}] \
      south [expr {[$box yMin] <= [$die yMin]}] north [expr {[$box yMax] >= [$die yMax]}]]
  if {![dict get $on $edge]} {
    fail "pin $name is not on the $edge edge"
    incr wrong
  }
  incr placed
}
if {$wrong == 0} {
  pass "$placed pins on their edges"
}

# Scan chains
# Each chain runs from scan_in[k] through SI and QN of its flops, and buffers or inverters between
# them, to scan_out[k]. SDFH inverts, so a chain repeats its input only with an even count of inversions.
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    return scan
  } elseif {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  } elseif {[regexp {^(BUF|HB|CKBUF)} $name]} {
    return buffer
  } elseif {[string match ICG* $name]} {
    return gate
  } elseif {[regexp {^(DFF|ASYNC|SDF)} $name]} {
    return flop
  }
  return logic
}

# Scan inputs and scan_out ports reached from a net through buffers and inverters, with the inversions
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "scan" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {$kind eq "buffer" || $kind eq "inverter"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue [list $out [expr {$inversions + ($kind eq "inverter")}]]
        }
      }
    }
  }
  return $found
}

# Clock port of a flop, through clock buffers, inverters and gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    switch [cell_kind $driver] {
      gate {set net [[$driver findITerm CLK] getNet]}
      buffer - inverter {set net [[$driver findITerm A] getNet]}
      default {return ""}
    }
  }
  return ""
}

# A synchronizer's first stage takes data from a flop on the other clock and feeds one flop of its own
# clock and nothing else, apart from the scan path.
proc fan_in_flops {inst} {
  set sources {}
  set queue [list [list [[$inst findITerm D] getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set kind [cell_kind $driver]
      if {$kind eq "scan" || $kind eq "flop"} {
        lappend sources $driver
      } elseif {$kind ne "gate" && ![[$driver getMaster] isBlock] && $depth < 4} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend queue [list [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $sources
}

proc functional_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "scan" && $pin eq "SI"} {
      continue
    }
    if {$kind eq "scan" || $kind eq "flop" || $kind eq "gate" || [[$inst getMaster] isBlock] || $depth >= 3} {
      lappend loads "$kind:$pin"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads {*}[functional_loads [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      lappend loads "port:[$bterm getName]"
    }
  }
  return $loads
}

proc synchronizer_first_stage {inst clock} {
  set foreign 0
  foreach source [fan_in_flops $inst] {
    if {[clock_port $source] ne $clock} {
      set foreign 1
    }
  }
  set loads [functional_loads [[$inst findITerm QN] getNet] 0]
  return [expr {$foreign && [llength $loads] == 1 && [regexp {^(scan|flop):D$} [lindex $loads 0]]}]
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "scan"} {
    dict set scan_flops $inst ""
  }
}
set chained 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set inversions 0
  set length 0
  set last ""
  set broken 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain breaks after [expr {$last eq {} ? {its input} : [$last getName]}]: [llength $loads] scan loads"
      set broken 1
      break
    }
    lassign [lindex $loads 0] kind target steps
    incr inversions $steps
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $target"
        set broken 1
      }
      break
    }
    if {[dict get $scan_flops $target] ne ""} {
      fail "chain $chain reaches [$target getName] again, which is on chain [dict get $scan_flops $target]"
      set broken 1
      break
    }
    dict set scan_flops $target $chain
    set flop_clock [clock_port $target]
    if {$flop_clock ne $clock} {
      fail "chain $chain ($clock) holds [$target getName] on '$flop_clock'"
    }
    incr inversions
    incr length
    set last $target
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: [$target getName] has no output net"
      set broken 1
      break
    }
  }
  if {$broken} {
    continue
  }
  incr chained $length
  if {$inversions % 2} {
    fail "chain $chain inverts: $inversions inversions over $length flops"
  }
  # A synchronizer's first stage, whose data comes from the other clock, never ends a chain.
  if {[synchronizer_first_stage $last $clock]} {
    fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
  }
  pass "chain $chain: $length flops on $clock, $inversions inversions"
}
set unchained 0
dict for {inst chain} $scan_flops {
  if {$chain eq ""} {
    if {$unchained < 10} {
      fail "scan flop [$inst getName] is on no chain"
    }
    incr unchained
  }
}
if {$unchained == 0} {
  pass "all $chained scan flops on the chains"
} else {
  fail "$unchained scan flops on no chain"
}

# Routing layers
# The flow routes up to M7, and nothing of the layout (pins, supply wires) lies above it.
set channel [open $config]
set settings [read $channel]
close $channel
if {![regexp -line {^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> max_layer] || $max_layer ne $top_layer} {
  fail "the flow's MAX_ROUTING_LAYER is not $top_layer"
} else {
  pass "the flow routes up to $max_layer"
}
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
if {$above > 0} {
  fail "$above supply wires or pins lie above $top_layer"
} else {
  pass "no pin or supply wire above $top_layer"
}
foreach net_name {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne $top_layer} {
    fail "supply pins of $net_name are on [lsort -unique $layers], not $top_layer"
  } else {
    pass "supply pins of $net_name on $top_layer"
  }
}

if {$failures > 0} {
  puts "CHECK FLOORPLAN FAIL: $failures"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
