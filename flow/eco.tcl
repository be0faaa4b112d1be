# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# POST_DENSITY_FILL_TCL of the final stage. The platform's fill step has no
# density fill rules on this kit: it loads the routed database, copies it to
# 6_1_fill.odb and sources this hook, which rewrites 6_1_fill.odb with the
# swapped masters. The final report and the GDS are made from it.
#
# The swaps are made here rather than by repair_timing -sequence vt_swap,
# which crashes on a routed database (a segmentation fault in the global
# router's callback on swapMaster, seen with this build of OpenROAD).
set_propagated_clock [all_clocks]

# PARASITICS
# From flow/eco_extract.tcl, run on the routed database before this step.
# Read once for each corner: read once, the fast corner's hold was seen to
# differ from the sign-off run's by several ps.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}

source [file join [file dirname [info script]] vt_swap.tcl]

# SWAP PASSES
# Every swap is checked against hold at both corners, since a faster cell on a
# path can break hold that the tree stage repaired. Endpoints are swapped up
# to 15 ps of slack: the sign-off run, one corner at a time with its own
# extraction, read the first pass's worst endpoints 17 ps below this stage.
vt_swap_passes 15.0 25.0 6 1
vt_report after

# SLEW
# Liberty's limit is 320 ps at every pin. The margin of 32 ps (10%) covers
# the difference between this session's extraction and the sign-off run's,
# which read the worst pin of the release run of commit b5ee43a 4 ps
# higher at the load than here at the driver.
source [file join [file dirname [info script]] slew_swap.tcl]
vt_slew_swaps 320 32
vt_report slew

# HOLD
# With HOLD_ECO_TARGET set, endpoints that routing took below it get a delay
# cell, as long as their setup keeps 10 ps; 5 ps would stand for the
# difference between this session's extraction and the sign-off run's. The
# ECO's routing stopped each time on a pin without an access point
# (DRT-1231) on a net it had not touched, so it is left off until that is
# solved; the constraints are read from the source again for the
# mean-arrival helper.
if { [info exists ::env(HOLD_ECO_TARGET)] && $::env(HOLD_ECO_TARGET) ne "" } {
  set ::clock_tree_built 1
  read_sdc $::env(IBECC_SDC)
  set_propagated_clock [all_clocks]
  source [file join [file dirname [info script]] hold_eco.tcl]
  hold_eco $::env(HOLD_ECO_TARGET) 10.0
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# NOTCH OBSTRUCTIONS
# The notch of the L-shaped die is held by system obstructions on every
# layer, which the final report's clean-up before writing the DEF cannot
# delete (ODB-1111). They are handed over as ordinary obstructions; the
# die's polygon still bounds the block.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [$obstruction isSystemReserved] } {
    $obstruction setIsSystemReserved 0
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
