# POST_GLOBAL_ROUTE_TCL: hold on global route parasitics.
# The tree stage repairs hold on placement estimates, which miss most of the
# change to the routed clock and data wires. Each endpoint's slack is written
# before and after a second repair here, and the margin is the one derived in
# the specification (Clocks, Hold margins).
source [file join [file dirname [info script]] hold.tcl]
# The stage loads the constraints as the tree stage wrote them. They are read
# from the source again, which also defines the mean-arrival helper.
set ::clock_tree_built 1
read_sdc $::env(IBECC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_hold_slacks $::env(REPORTS_DIR)/5_1_hold_slacks_routed.tsv

global_route -start_incremental
# SLEW
# No repair runs on the tree stage's netlist before this: the closure pass
# left 32 data pins over the sign-off limit of 320 ps at SS once routed, on
# high-fanout enables and flop outputs. The margins cover the change from
# global route to extracted parasitics.
repair_design -slew_margin 20 -cap_margin 10
repair_hold $::env(GRT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt

estimate_parasitics -global_routing
write_hold_slacks $::env(REPORTS_DIR)/5_1_hold_slacks_repaired.tsv
report_worst_slack -max
report_worst_slack -min
report_tns
