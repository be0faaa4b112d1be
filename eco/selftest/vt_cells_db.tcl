# Small databases for the Vt report's self-test, one per module of vt_cells.v.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R SL L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog [file dirname [info script]]/vt_cells.v
link_design $::env(VT_CELLS_TOP)
initialize_floorplan -die_area {0 0 20 20} -core_area {2.16 2.16 17.82 17.82} -site asap7sc7p5t
write_db $::env(VT_CELLS_DB)
