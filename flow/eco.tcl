# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# POST_DENSITY_FILL_TCL of the final stage. The platform's fill step has no
# density fill rules on this kit: it loads the routed database, copies it to
# 6_1_fill.odb and sources this hook, which rewrites 6_1_fill.odb with the
# swapped masters and the routed ECO's cells and wires. The final report and
# the GDS are made from it.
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
source [file join [file dirname [info script]] slew_swap.tcl]
source [file join [file dirname [info script]] route_eco.tcl]

# CONSTRAINTS
# Read from the source again, as the sign-off run reads them: the port
# budgets then count from the mean clock arrival of the routed tree, and the
# hold checks below can lift the scan enable's case analysis.
set ::clock_tree_built 1
read_sdc $::env(IBECC_SDC)
set_propagated_clock [all_clocks]

# Hold target of the block and the aim of its repair, in ps (specification,
# Clocks, Hold margins). Every edit from here on keeps each endpoint at the
# target, or at its slack before the edit where that is lower.
set hold_target $::env(HOLD_TARGET)
set hold_aim $::env(HOLD_AIM)

# SWAP PASSES
# Every swap is checked against hold at both corners, since a faster cell on a
# path can break hold that the tree stage repaired. Endpoints are swapped up
# to 15 ps of slack: the sign-off run, one corner at a time with its own
# extraction, read the first pass's worst endpoints 17 ps below this stage.
vt_swap_passes 15.0 25.0 6 1 $hold_target

# A pass takes only the worst path to each endpoint. Once that path has no
# RVT cell left, the next pass finds the endpoint's next path, and each pass
# gains little: in the release run of commit a548dfd, passes 2 to 6 kept 4
# or 5 swaps each and setup went from -29.4 to -13.5 ps when the passes
# ran out. Wide passes then take the ten worst paths to each endpoint below
# the target, until a pass keeps no swap. They are the same passes with one
# count changed, made from the procedure's body, which the tree stage also
# uses unchanged.
set wide_body [string map {{-group_path_count 50000 -endpoint_path_count 1]} {-group_path_count 50000 -endpoint_path_count 10]}} \
                 [info body vt_swap_passes]]
if { $wide_body eq [info body vt_swap_passes] } {
  error "VT: the path count of vt_swap_passes was not found for the wide passes"
}
proc vt_swap_passes_wide { target slvt_cap passes check_hold { hold_guard 0.0 } } $wide_body
puts "VT wide passes: the ten worst paths to each endpoint"
vt_swap_passes_wide 15.0 25.0 10 1 $hold_target
vt_report after

# SLEW
# Liberty's limit is 320 ps at every pin. The margin of 32 ps (10%) covers
# the difference between this session's extraction and the sign-off run's,
# which read the worst pin of the release run of commit b5ee43a 4 ps
# higher at the load than here at the driver.
vt_slew_swaps 320 32 $hold_target
vt_report slew

# ROUTED ECO
# Delay cells for endpoints below the aim and buffers for pins still over
# the slew limit less its margin, routed as one change. The cells are
# chosen on the extraction made before them, so the result is extracted
# again and a second pass takes any endpoint still below the target.
set work $::env(RESULTS_DIR)/route_eco
file delete -force $work
file mkdir $work
set ::route_eco_summary [open $::env(REPORTS_DIR)/6_route_eco.txt w]
set ::env(ROUTE_ECO_THREADS) $::env(NUM_CORES)
set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]
set eco_start [clock seconds]
set eco_cells 0
set eco_nets {}

# The database before the routed ECO is the start of the check of what it
# changed (signoff/ibecc_route_eco.toml).
write_db $work/start.odb

# The flow's detailed router can end with a violation that its last
# iterations do not mend, such as a spacing against the notch obstruction.
# The first pass routes the signal nets it names again, with the others held.
set left_nets [route_eco_router_left $::env(REPORTS_DIR)/5_route_drc.rpt $::env(LOG_DIR)/5_2_route.log]
route_eco_log "nets left in violations by detailed routing: [llength $left_nets] [join $left_nets]"

for { set pass 1 } { $pass <= 2 } { incr pass } {
  set select [expr { $pass == 1 ? $hold_aim : $hold_target }]
  lassign [route_eco_hold $select $hold_aim 10.0 $pass] hold_cells hold_nets
  lassign [route_eco_slew 320 32 $pass] slew_cells slew_nets
  set cells [concat $hold_cells $slew_cells]
  set left [expr { $pass == 1 ? $left_nets : {} }]
  if { [llength $cells] == 0 && [llength $left] == 0 } {
    break
  }

  # The fillers come out for the placement and go back after routing, as
  # in the flow.
  remove_fillers
  if { [llength $cells] } {
    route_eco_place $cells
  }
  file mkdir $work/pass$pass
  lappend eco_nets {*}[route_eco_route [concat $hold_nets $slew_nets $left] $work/pass$pass]
  filler_placement $fillers
  check_placement
  incr eco_cells [llength $cells]

  # EXTRACTION
  # In a session of its own (flow/eco_extract.tcl), read for each corner.
  write_db $work/pass$pass/eco.odb
  set ::env(ECO_DB) $work/pass$pass/eco.odb
  set ::env(ECO_SPEF) $work/pass$pass/eco.spef
  set ::env(RCX_RULES) $::env(PLATFORM_DIR)/rcx_patterns.rules
  exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] eco_extract.tcl] \
    > $work/pass$pass/extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $work/pass$pass/eco.spef
  }
  file delete $work/pass$pass/eco.odb $work/pass$pass/eco_in.def
}

# RESULT
set eco_nets [lsort -unique $eco_nets]
set except [open $work/frozen_except.toml w]
puts $except "\[frozen\]"
puts $except "except = \[\"route_eco_*\"[join [lmap name $eco_nets { format {, "%s"} [string map {\\ \\\\} $name] }] {}]\]"
puts $except "reason = \"cells added by the routed ECO and the nets it routed again (reports/6_route_eco.txt)\""
close $except
route_eco_log "nets routed again: [llength $eco_nets]"
route_eco_hold_timing 1
set hold_worst [sta::worst_slack -min]
set hold_left [llength [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100000 \
  -endpoint_path_count 1]]
route_eco_hold_timing 0
route_eco_log [format "result: %d cells added in %d s, hold worst %.2f ps with scan links timed, %d endpoints below %s ps, setup worst %.2f ps" \
  $eco_cells [expr { [clock seconds] - $eco_start }] $hold_worst $hold_left $hold_target [sta::worst_slack -max]]
close $::route_eco_summary
unset ::route_eco_summary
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
