foreach name {HOLD_DB HOLD_OUT HOLD_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "hold_slacks: $name is not set"
    exit 1
  }
}
if {![file exists $::env(HOLD_DB)]} {
  puts stderr "hold_slacks: no database $::env(HOLD_DB)"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]

# FAST CORNER
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(HOLD_DB)
set ::env(PLATFORM_DIR) $platform
source $root/flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
switch $::env(HOLD_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  default {
    if {![file exists $::env(HOLD_PARASITICS)]} {
      puts stderr "hold_slacks: no parasitics $::env(HOLD_PARASITICS)"
      exit 1
    }
    read_spef $::env(HOLD_PARASITICS)
  }
}

source $root/flow/hold.tcl
write_hold_slacks $::env(HOLD_OUT)
puts "hold_slacks: worst [format %.2f [sta::worst_slack -min]] ps"
