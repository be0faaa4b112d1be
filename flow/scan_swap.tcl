# ASAP7 has no scan_replace, so every DFFHQN is rebuilt as the SDFH of the
# same drive and threshold. SI takes the flop's own D until the chains are
# stitched after global placement, which keeps the netlist complete and
# changes no function.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# PLAIN FLOPS
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE" && ![string match ICG* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "No scan twin for $master."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}

puts "Scan: $swapped flops rebuilt as scan flops."
# The reset synchronizers' flops have an asynchronous reset and no scan twin.
foreach entry $kept {
  puts "Scan: kept off the chains: $entry"
}
