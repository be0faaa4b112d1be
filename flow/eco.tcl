# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# POST_DENSITY_FILL_TCL of the final stage. The platform's fill step has no
# density fill rules on this kit: it loads the routed database, copies it to
# 6_1_fill.odb and sources this hook, which rewrites 6_1_fill.odb with the
# swapped masters. The final report and the GDS are made from it.
#
# An SLVT cell of ASAP7 has the footprint, pins and obstructions of its RVT
# twin; their abstracts differ only in the threshold implant layers. Swapping the master of a routed instance changes no wire, and the
# routed database needs no new routing. Only the swap move is allowed:
# sizing, buffering, pin swaps and cloning would change the placement and
# the wiring.
#
# Parasitics are extracted from the routed wires with the platform's rules,
# as the final report does, and read for both corners.
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_eco.spef
write_spef $eco_spef
file delete $::env(DESIGN_NAME).totCap
read_spef $eco_spef

proc eco_vt_counts {} {
  set counts [dict create slvt 0 rvt 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" } {
      continue
    }
    set name [$master getName]
    if { [string match *_SL $name] } {
      dict incr counts slvt
    } elseif { [string match *_R $name] } {
      dict incr counts rvt
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc eco_report { label } {
  set counts [eco_vt_counts]
  set total [expr { [dict get $counts slvt] + [dict get $counts rvt] + [dict get $counts other] }]
  puts [format "ECO %-6s setup WNS %.1f ps TNS %.1f ns, hold WNS %.1f ps, SLVT %d (%.1f%%) RVT %d other %d" \
    $label [sta::worst_slack -max] [expr { [sta::total_negative_slack -max] / 1000.0 }] \
    [sta::worst_slack -min] [dict get $counts slvt] \
    [expr { 100.0 * [dict get $counts slvt] / max($total, 1) }] [dict get $counts rvt] [dict get $counts other]]
}

eco_report before
log_cmd repair_timing -setup -sequence "vt_swap" -setup_margin 0 \
  -repair_tns 100 -skip_last_gasp
eco_report after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
