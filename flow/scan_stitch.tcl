# Scan chains stitched by location after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Chains
# Chains 0 to 6 share the clk flops, chain 7 holds the pclk flops, so no chain crosses clocks.
set core_chains {0 1 2 3 4 5 6}
set apb_chain 7

# Clock of a flop: its CLK net traced back through clock gates, buffers and inverters to a port
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Flop that is the only load of another flop's output, through at most two single-load gates (such as
# a synchronous reset)
proc follower {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set hop 0} {$hop < 3 && $net ne "NULL"} {incr hop} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    set master [$load_inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $load_inst : ""}]
    }
    set outputs {}
    foreach iterm [$load_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[$master isBlock] || [llength $outputs] != 1 || [regexp {^(DFF|SDF|ASYNC|ICG)} [$master getName]]} {
      return ""
    }
    set net [[lindex $outputs 0] getNet]
  }
  return ""
}

# Clock gate above a flop, or its port for an ungated flop
proc flop_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [$driver getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops and their clocks
set flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [flop_clock $inst]
    if {$clock ni {clk pclk}} {
      utl::error FLW 920 "Scan flop [$inst getName] is clocked from '$clock', not clk or pclk."
    }
    lappend flops $inst
    dict set clock_of $inst $clock
  }
}

# Units
# A flop whose only load is the D pin of another flop on its clock stays right ahead of it in the chain.
# This keeps every synchronizer's stages together, so that no chain ends on a first stage and a first
# stage feeds only its second.
set next_of [dict create]
set has_previous [dict create]
foreach inst $flops {
  set next [follower $inst]
  if {$next ne "" && $next ne $inst && [dict get $clock_of $next] eq [dict get $clock_of $inst]} {
    dict set next_of $inst $next
    dict set has_previous $next 1
  }
}
set units {}
set in_unit [dict create]
proc add_unit {start} {
  upvar next_of next_of in_unit in_unit units units
  set unit {}
  set inst $start
  while {$inst ne "" && ![dict exists $in_unit $inst]} {
    lappend unit $inst
    dict set in_unit $inst 1
    set inst [expr {[dict exists $next_of $inst] ? [dict get $next_of $inst] : ""}]
  }
  lappend units $unit
}
foreach inst $flops {
  if {![dict exists $has_previous $inst]} {
    add_unit $inst
  }
}
# Rings of flops have no head: each is cut where it is met.
foreach inst $flops {
  if {![dict exists $in_unit $inst]} {
    add_unit $inst
  }
}

# Split by clock
# Core units go to the core chains in strips from west to east with equal flop counts.
set core_units {}
set apb_units {}
foreach unit $units {
  lassign [center [lindex $unit 0]] x y
  set item [list $x $y $unit [flop_domain [lindex $unit 0]]]
  if {[dict get $clock_of [lindex $unit 0]] eq "clk"} {
    lappend core_units $item
  } else {
    lappend apb_units $item
  }
}

set core_count 0
foreach item $core_units {
  incr core_count [llength [lindex $item 2]]
}
set strips [dict create]
set strip 0
set taken 0
foreach item [lsort -integer -index 0 $core_units] {
  set limit [expr {double($core_count) * ($strip + 1) / [llength $core_chains]}]
  if {$taken >= $limit && $strip < [llength $core_chains] - 1} {
    incr strip
  }
  dict lappend strips [lindex $core_chains $strip] $item
  incr taken [llength [lindex $item 2]]
}
dict set strips $apb_chain $apb_units

# Order inside a chain
# Down the western half of the chain's area and back up the eastern half, in bands of 2.16 um that
# alternate in direction, so that each chain starts and ends near the scan pins on the north edge.
proc chain_order {items dbu} {
  set groups [dict create]
  foreach item $items {
    dict lappend groups [lindex $item 3] $item
  }
  set order {}
  foreach domain [lsort [dict keys $groups]] {
    lappend order {*}[chain_order_one [dict get $groups $domain] $dbu]
  }
  return $order
}

proc chain_order_one {items dbu} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set band [expr {round(2.16 * $dbu)}]
  set west {}
  set east {}
  foreach item $items {
    lassign $item x y unit domain
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend west [list [expr {-$row}] $key $unit]
    } else {
      lappend east [list $row $key $unit]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend order {*}[lindex $entry 2]
    }
  }
  return $order
}

# Port nets
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 921 "The netlist has no port $name."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Stitching
# SDFH has only QN, so each stage inverts: the k-th flop of a chain (from 0) holds the scan input
# inverted k times. An odd chain ends on an inverter and an even one on a buffer, so that every
# scan_out repeats its scan_in. Both cells are kept from later buffer removal.
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "# Scan chains stitched by flow/scan_stitch.tcl: chain, position, clock, stored value against scan_in, instance"
dict for {chain items} $strips {
  set order [chain_order $items $dbu]
  if {[llength $order] == 0} {
    utl::error FLW 922 "Scan chain $chain has no flops."
  }
  set previous [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      [$inst findITerm QN] connect $output
    }
    set polarity [expr {$position % 2 ? "inverted" : "same"}]
    puts $record "$chain\t$position\t[dict get $clock_of $inst]\t$polarity\t[$inst getName]"
    set previous $output
    incr position
  }

  # Chain end
  set out_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master_name]} {
      utl::error FLW 923 "scan_out\[$chain\] is driven by [$driver getName], not a constant."
    }
    set tie_net [expr {[string match BUF* $master_name] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    # A tie cell left without loads goes too
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  set cell [expr {[llength $order] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set end [odb::dbInst_create $block [$db findMaster $cell] "scan_chain_${chain}_end"]
  [$end findITerm A] connect $previous
  [$end findITerm Y] connect $out_net
  lassign [center [lindex $order end]] x y
  $end setLocation $x $y
  $end setPlacementStatus PLACED
  $end setDoNotTouch 1
  puts "Scan chain $chain: [llength $order] flops on [dict get $clock_of [lindex $order 0]], ends on $cell"
}
close $record
global_connect
