# Scan flops: every plain flop becomes its SDFH twin, under its own name

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 910 "The netlist has no scan_en port."
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap
# Only rising-edge flops with QN have a twin (SDFHx1 to x4 have QN alone). A flop with an asynchronous
# reset has none and stays out of the chains, as do the reset synchronizers built from them.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  } elseif {[regexp {^DFFASRHQN} $master_name]} {
    lappend kept [$inst getName]
    continue
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    if {[string match SDF* $master_name]} {
      continue
    }
    utl::error FLW 911 "Flop [$inst getName] ($master_name) has no scan twin."
  } else {
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops replaced by SDFH, [llength $kept] flops with asynchronous reset kept"
foreach name $kept {
  puts "  not scanned: $name"
}

source [file join [file dirname [info script]] keep_clips.tcl]
