# Writes the ECO's database, DEF and netlist from the start database and the
# list of instances that the recovery moved to RVT.
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl

# LIBRARIES
# The netlist leaves out physical-only cells, which are told apart by
# their missing Liberty view.
suppress_message STA 1212
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] {
      if {[string match *SIMPLE*250407* $lib]} continue
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# SWAPS
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set in [open $::env(ECO_SWAPS)]
while {[gets $in name] >= 0} {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master]} {
    puts stderr "ECO: $name is $master, not an SLVT cell"
    exit 1
  }
  $inst swapMaster [$db findMaster [regsub {_SL$} $master _R]]
  incr count
}
close $in
puts "ECO: $count instances moved to RVT"

# OUTPUTS
# As the flow's final report: the database keeps its routing obstructions,
# the DEF for the GDS goes without them. A database from before the flow's
# own ECO still holds the notch as system obstructions, which cannot be
# deleted as they are (ODB-1111).
write_db $::env(ECO_OUT).odb
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
  }
}
deleteRoutingObstructions
write_def $::env(ECO_OUT).def

# The flow's final report leaves out the same masters: physical-only types,
# and cells with neither a Liberty view nor a signal pin.
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $type]} {
      lappend physical [$master getName]
      continue
    }
    if {[get_lib_cells -quiet */[$master getName]] ne ""} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(ECO_OUT).v -remove_cells $physical
