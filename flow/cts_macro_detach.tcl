# Macro clock pins taken off the clock before the tree is built

# The tree builder gives the macros a tree of their own, clocked far earlier than the registers, and hold
# repair then runs out of buffers on their inputs. We take the macros' clock pins off their nets here, and
# flow/cts_macro_attach.tcl hangs them on the register tree once it stands.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend clock_nets [[$port getNet] getName]
    }
  }
}

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getName] in $clock_nets} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    }
  }
}

# Macro clock gates
# Where a clock gate drives a macro's clock pin, the gate comes off the clock instead, and
# flow/cts_macro_attach.tcl hangs it, with a buffer for the pin, on the register tree.
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$clock_net eq "NULL" || $gated_net eq "NULL" || [$clock_net getName] ni $clock_nets} {
    continue
  }
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $pins] > 0} {
    lappend ::macro_clock_gates [list [$inst getName] [$clock_net getName] $pins]
  }
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
  puts "Macro clock pin $inst_name/$pin_name taken off $net_name"
}
foreach entry $::macro_clock_gates {
  lassign $entry gate_name net_name pins
  [[$block findInst $gate_name] findITerm CLK] disconnect
  puts "Macro clock gate $gate_name of [join [lmap pin $pins {join $pin /}] {, }] taken off $net_name"
}
if {[llength $::macro_clock_pins] + [llength $::macro_clock_gates] == 0} {
  utl::error FLW 940 "No macro clock pin found on a clock net."
}
