# Rounding registers cloned beside the weighted products
# ECO C's RTL holds one rounding register for each group of weighted products: upward_round_n for the upward
# products and share_round_n and product_round_n for the two downward groups, eight products each. The
# rounding row's carry ripples through the whole product in the cycle, so a register must sit beside each
# product. This stage gives every product a clone of its group's register (same master, data, clock and
# scan enable), placed where the base keeps a spare flop and tie cell, next to the cells that read the
# rounding input, and moves that product's loads onto the clone. The group register is left without loads
# and is removed. It runs after the spare cells, whose site search it shares, and before the scan stitch,
# which takes the clones into the chains.

global block db dbu rows keep_outs
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

set product_pattern {^(u_aggregation_core\.u_(upward|downward)_pass\.g_lane\[([0-9]+)\]\.u_lane\.u_(product|share))/}
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_aggregation_core\.u_(upward|downward)_pass\.(upward|share|product)_round_n\$} $name]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 3} {
  utl::error FLW 940 "Rounding registers: [llength $registers] found, not 3 (upward_round_n, share_round_n, product_round_n)."
}

set clone_count 0
foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set register_name [string map {\\ {}} [$register getName]]
  set stem [lindex [split $register_name \$] 0]
  set output [$register findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "Rounding register $register_name drives no net."
  }
  # Loads by product
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set load_name [string map {\\ {}} [[$iterm getInst] getName]]
    if {![regexp $product_pattern $load_name -> product]} {
      utl::error FLW 942 "Rounding register $register_name drives $load_name, which is not in a weighted product."
    }
    dict lappend loads $product $iterm
  }
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 943 "Rounding register $register_name drives a port."
  }
  if {[dict size $loads] != 8} {
    utl::error FLW 944 "Rounding register $register_name drives [dict size $loads] weighted products, not 8."
  }
  set data_net [[$register findITerm D] getNet]
  set clock_net [[$register findITerm CLK] getNet]
  foreach product [lsort -dictionary [dict keys $loads]] {
    set iterms [dict get $loads $product]
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {round($x / double([llength $iterms]))}]
    set y [expr {round($y / double([llength $iterms]))}]
    regexp $product_pattern $product/ -> - pass lane kind
    set clone_name ${stem}_clone_${kind}_${lane}
    set clone [place_spare $clone_name [[$register getMaster] getName] $x $y 0]
    [$clone findITerm D] connect $data_net
    [$clone findITerm CLK] connect $clock_net
    [$clone findITerm SE] connect $scan_enable
    set clone_net [odb::dbNet_create $block ${clone_name}_q]
    [$clone findITerm QN] connect $clone_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $clone_net
    }
    puts [format "Rounding clone %-62s %2d loads at %8.3f %8.3f um" $clone_name [llength $iterms] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr clone_count
  }
  odb::dbInst_destroy $register
  odb::dbNet_destroy $net
}
if {$clone_count != 24} {
  utl::error FLW 945 "Rounding clones: $clone_count made, not 24."
}
puts "Rounding clones: $clone_count clones of 3 registers beside the weighted products"
