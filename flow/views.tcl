# One session per corner, because with several corners loaded the fast view
# takes the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF} $corner]

# LIBRARIES
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*] {
      if {[string match *SIMPLE*250407* $lib]} continue
      read_liberty $lib
    }
  }
}
if {$corner eq "slow"} {
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
} else {
  read_liberty $::env(VIEWS_FAST_SRAM_LIB)
}

# DESIGN
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::env(IBECC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# VIEWS
# The model holds the block's own clock latency; the source latency is the
# integrator's.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/ibecc_$mode.sdc
}
if {$mode eq "func"} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ibecc_$corner $out/ibecc_$corner.lib
}
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ibecc.lef
  write_verilog $out/ibecc.v
}
