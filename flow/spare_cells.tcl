# Spare cells for metal-only changes, placed among the logic after the first global placement

# The flow sources this hook inside a procedure, so the names that the procedures below share are global.
global block db dbu keep_outs rows
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Mix of one group
# Every group has a flop on the free clk leaves and a tie-low cell that ties all inputs. Groups among the
# APB registers also get a flop on pclk. The kit has no two-input mux: AO22 with one of the inverters
# makes one, and AOI221 a mux with a reset term, as a register bit with load and reset needs.
set spare_gates {
  nand2 NAND2xp5   nor2 NOR2xp33   nand3 NAND3xp33   nor3 NOR3xp33
  inv_1 INVx1      inv_2 INVx2     inv_3 INVx3
  buf_2 BUFx2      buf_4 BUFx4f
  aoi21 AOI21xp5   oai21 OAI21xp5  aoi22 AOI22xp5    oai22 OAI22xp5
  aoi221 AOI221xp5 ao22 AO22x1     xor2 XOR2xp5      tie_high TIEHIx1
}
set spare_group_count 36
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R

# Weights of the units that the ECOs of this block touch
proc unit_weight {name} {
  if {[regexp {^u_aggregation_core\.u_(upward|downward)_pass\.} $name] \
      || [regexp {^u_(apb_registers|table_crossing|status_crossing)\.} $name]} {
    return 2
  }
  return 1
}

# Keep-outs
# Macro halos and the pin access of each macro stay free for routing: 4 um around each macro and 8 um off
# the edge that carries its pins. Routing channels hold no registers, so they get no spares either.
set keep_outs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMin] - 4 * $dbu}]
  set east [expr {[$box xMax] + 4 * $dbu}]
  set pins_west 0
  set pins_east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      incr pins_west
    } else {
      incr pins_east
    }
  }
  if {$pins_west > $pins_east} {
    set west [expr {[$box xMin] - 8 * $dbu}]
  } else {
    set east [expr {[$box xMax] + 8 * $dbu}]
  }
  lappend keep_outs [list $west [expr {[$box yMin] - 4 * $dbu}] $east [expr {[$box yMax] + 4 * $dbu}]]
}

proc in_keep_out {x0 y0 x1 y1} {
  foreach area $::keep_outs {
    lassign $area west south east north
    if {$x0 < $east && $x1 > $west && $y0 < $north && $y1 > $south} {
      return 1
    }
  }
  return 0
}

# Registers by bin
# The synthesized names keep the hierarchy only on registers, so the registers near a place stand for the
# logic there. Bins are 12 um wide and 80 rows (21.6 um) high, and a bin needs 20 registers to count.
set bin_width [expr {12 * $dbu}]
set bin_height [expr {round(80 * 0.27 * $dbu)}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {($center_x - [$core xMin]) / $bin_width}] [expr {($center_y - [$core yMin]) / $bin_height}]]
  if {![dict exists $bins $key]} {
    dict set bins $key [dict create score 0 count 0 pclk 0 x 0 y 0]
  }
  dict with bins $key {
    incr score [unit_weight [$inst getName]]
    incr count
    incr x $center_x
    incr y $center_y
    if {$clock_net ne "NULL" && [$clock_net getName] eq "pclk"} {
      incr pclk
    }
  }
}

# Groups by bin
# Each bin that lies clear of the keep-outs gets groups in proportion to its weighted registers, the
# remainders going to the largest fractions.
set total 0
set candidates {}
dict for {key entry} $bins {
  set x [expr {[dict get $entry x] / [dict get $entry count]}]
  set y [expr {[dict get $entry y] / [dict get $entry count]}]
  if {[dict get $entry count] < 20} {
    continue
  }
  if {[in_keep_out [expr {$x - 4 * $dbu}] [expr {$y - 2 * $dbu}] [expr {$x + 4 * $dbu}] [expr {$y + 2 * $dbu}]]} {
    continue
  }
  lappend candidates [list $key [dict get $entry score] $x $y]
  incr total [dict get $entry score]
}
set quotas {}
set given 0
foreach candidate $candidates {
  set share [expr {double($spare_group_count) * [lindex $candidate 1] / $total}]
  set whole [expr {int($share)}]
  lappend quotas [list [lindex $candidate 0] $whole [expr {$share - $whole}]]
  incr given $whole
}
set quotas [lsort -real -decreasing -index 2 [lsort -index 0 $quotas]]
for {set index 0} {$given < $spare_group_count} {incr index} {
  lset quotas $index 1 [expr {[lindex $quotas $index 1] + 1}]
  incr given
}

# Free sites
# A row keeps a list of taken spans: its fixed cells (taps and end caps) and the spares placed so far.
set rows {}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [llength $rows]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [list]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} {
    continue
  }
  foreach index [dict get $rows_at [$box yMin]] {
    lset rows $index 4 [concat [lindex $rows $index 4] [list [list [$box xMin] [$box xMax]]]]
  }
}

# First free span of a width in the rows nearest y that reach x, at or after x, clear of the keep-outs
proc take_site {x y width {keep_clear 1}} {
  set order {}
  for {set index 0} {$index < [llength $::rows]} {incr index} {
    lassign [lindex $::rows $index] row west south east
    if {$west <= $x && $x < $east} {
      lappend order [list $index [expr {abs($south - $y)}]]
    }
  }
  foreach candidate [lrange [lsort -integer -index 1 $order] 0 5] {
    set index [lindex $candidate 0]
    lassign [lindex $::rows $index] row west south east taken
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set start [expr {$west + (($x - $west) / $site) * $site}]
    while {$start + $width <= $east} {
      set clash ""
      foreach span $taken {
        if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
          set clash [lindex $span 1]
        }
      }
      if {$clash eq "" && !($keep_clear && [in_keep_out $start $south [expr {$start + $width}] [expr {$south + $height}]])} {
        lset ::rows $index 4 [concat $taken [list [list $start [expr {$start + $width}]]]]
        return [list $start $south [$row getOrient]]
      }
      set start [expr {$clash eq "" ? $start + $site : $west + (($clash - $west + $site - 1) / $site) * $site}]
    }
  }
  # Where those rows are full east of x, up to a macro or the core edge, the nearest span west of x is taken.
  foreach candidate [lrange [lsort -integer -index 1 $order] 0 5] {
    set index [lindex $candidate 0]
    lassign [lindex $::rows $index] row west south east taken
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set start [expr {$west + ((min($x, $east - $width) - $west) / $site) * $site}]
    while {$start >= $west} {
      set clash ""
      foreach span $taken {
        if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
          set clash [expr {$clash eq "" ? [lindex $span 0] : min($clash, [lindex $span 0])}]
        }
      }
      if {$clash eq "" && !($keep_clear && [in_keep_out $start $south [expr {$start + $width}] [expr {$south + $height}]])} {
        lset ::rows $index 4 [concat $taken [list [list $start [expr {$start + $width}]]]]
        return [list $start $south [$row getOrient]]
      }
      set start [expr {$clash eq "" ? $start - $site : $west + (($clash - $width - $west) / $site) * $site}]
    }
  }
  error "spare cells: no free site near ([expr {$x / $::dbu}], [expr {$y / $::dbu}]) um"
}

# Nets
set clock_nets [dict create]
foreach clock {clk pclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 930 "No net on clock port $clock."
  }
  dict set clock_nets $clock [$port getNet]
}
set scan_enable [[$block findBTerm scan_en] getNet]

proc place_spare {name master_name x y {keep_clear 1}} {
  set master [$::db findMaster ${master_name}]
  if {$master eq "NULL"} {
    utl::error FLW 931 "No master $master_name for spare cell $name."
  }
  lassign [take_site $x $y [$master getWidth] $keep_clear] site_x site_y orientation
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orientation
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  return $inst
}

# Placement
# A group fills one row from the bin's register centre eastwards; a second group in the same bin takes the
# row two above. Gates and tie cells are dont_touch, so that no repair resizes, buffers or removes them.
# The flops stay free for the tree builder, which must connect their clock pins.
# Groups get a pclk flop where a quarter of the bin's registers are on pclk. A level may fix the number of
# pclk flops instead (SPARE_PCLK_FLOPS): the groups of the bins with the largest pclk share take them.
set pclk_groups [dict create]
if {[info exists ::env(SPARE_PCLK_FLOPS)]} {
  set shares {}
  foreach quota $quotas {
    lassign $quota key count
    if {$count > 0} {
      set entry [dict get $bins $key]
      lappend shares [list $key $count [expr {double([dict get $entry pclk]) / [dict get $entry count]}]]
    }
  }
  set left $::env(SPARE_PCLK_FLOPS)
  foreach share [lsort -real -decreasing -index 2 [lsort -index 0 $shares]] {
    lassign $share key count
    set taken [expr {min($count, $left)}]
    dict set pclk_groups $key $taken
    incr left -$taken
  }
  if {$left > 0} {
    utl::error FLW 933 "Spare cells: $::env(SPARE_PCLK_FLOPS) pclk flops asked for, but only [expr {$::env(SPARE_PCLK_FLOPS) - $left}] groups."
  }
}

set group 0
set flop_count 0
set gate_count 0
foreach quota [lsort -index 0 $quotas] {
  lassign $quota key count
  if {$count == 0} {
    continue
  }
  set entry [dict get $bins $key]
  set x [expr {[dict get $entry x] / [dict get $entry count]}]
  set y [expr {[dict get $entry y] / [dict get $entry count]}]
  set with_pclk [expr {4 * [dict get $entry pclk] >= [dict get $entry count]}]
  for {set copy 0} {$copy < $count} {incr copy} {
    if {[info exists ::env(SPARE_PCLK_FLOPS)]} {
      set with_pclk [expr {$copy < [dict get $pclk_groups $key]}]
    }
    set row_y [expr {$y + round(2 * $copy * 0.27 * $dbu)}]
    set prefix spare_${group}

    set tie [place_spare ${prefix}_tie_low $spare_tie $x $row_y]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    [$tie findITerm L] connect $tie_net

    set clocks [expr {$with_pclk ? {clk pclk} : {clk}}]
    foreach clock $clocks {
      set flop [place_spare ${prefix}_flop_$clock $spare_flop $x $row_y]
      [$flop findITerm D] connect $tie_net
      [$flop findITerm SE] connect $scan_enable
      [$flop findITerm CLK] connect [dict get $clock_nets $clock]
      incr flop_count
    }

    foreach {kind master_name} $spare_gates {
      set gate [place_spare ${prefix}_$kind ${master_name}_ASAP7_75t_R $x $row_y]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $gate setDoNotTouch 1
      incr gate_count
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    incr group
  }
}
# Spare flops beside the weighted products
# Each product's rounding input is tied in the base, and ECO A changed it once. A register that drives it must sit
# beside it, because the rounding row's carry ripples through the whole product in the cycle, so every product
# gets a flop on the free clk leaves, with a tie cell of its own, next to the cells that read its tied input.
# A level whose RTL drives the rounding inputs from registers (SPARE_PRODUCT_FLOPS = 0) keeps no such pair: its
# rounding register is cloned there instead (rounding_clones.tcl).
set product_count 0
if {![info exists ::env(SPARE_PRODUCT_FLOPS)] || $::env(SPARE_PRODUCT_FLOPS)} {
  set products [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(u_aggregation_core\.u_(upward|downward)_pass\.g_lane\[[0-9]+\]\.u_lane\.u_(product|share))/} $name -> product]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
          set box [$inst getBBox]
          dict lappend products $product [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  foreach product [lsort [dict keys $products]] {
    set points [dict get $products $product]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set prefix spare_product_$product_count
    set tie [place_spare ${prefix}_tie_low $spare_tie $x $y 0]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    set flop [place_spare ${prefix}_flop_clk $spare_flop $x $y 0]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect [dict get $clock_nets clk]
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    incr product_count
  }
  if {$product_count != 24} {
    utl::error FLW 932 "Spare flops beside $product_count weighted products with tied inputs, not 24."
  }
}

global_connect
puts "Spare cells: $group groups, $flop_count flops, $gate_count gates and $group tie-low cells"
puts "Spare cells: $product_count flops beside the weighted products, each with a tie-low cell"
