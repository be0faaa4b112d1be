foreach name {TRIAGE_DB TRIAGE_SDC TRIAGE_OUT FLOW_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "timing_triage: $name is not set"
    exit 1
  }
}
if {![file exists $::env(TRIAGE_DB)]} {
  puts stderr "timing_triage: no database $::env(TRIAGE_DB)"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7

# SLOW CORNER
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {RVT SLVT LVT} {
    foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(TRIAGE_DB)
set ::env(PLATFORM_DIR) $platform
source $::env(FLOW_ROOT)/flow/parasitics.tcl
if {[info exists ::env(TRIAGE_SPEF)] && $::env(TRIAGE_SPEF) ne ""} {
  read_spef $::env(TRIAGE_SPEF)
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(TRIAGE_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TRIAGE_SDC)
if {[info exists ::env(TRIAGE_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}

proc unit_of {name} {
  if {[string first "/" $name] < 0} {
    return ports
  }
  if {[string first "." $name] < 0} {
    return unnamed
  }
  return [lindex [split [string trimleft $name "\\"] "."] 0]
}

# FAILING ENDPOINTS
# One line per failing endpoint: slack, start and end pin, logic depth.
set out [open $::env(TRIAGE_OUT).tsv w]
set worst_by_pair [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0] {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set slack [get_property $path slack]
  set depth [llength [get_property $path points]]
  puts $out "[format %.1f $slack]\t$start\t$end\t$depth"
  set pair "[unit_of $start] [unit_of $end]"
  if {![dict exists $worst_by_pair $pair] || $slack < [lindex [dict get $worst_by_pair $pair] 0]} {
    dict set worst_by_pair $pair [list $slack $start_pin $end_pin]
  }
}
close $out

# WORST PATH BETWEEN EACH PAIR OF UNITS
set out [open $::env(TRIAGE_OUT).paths w]
close $out
dict for {pair entry} $worst_by_pair {
  lassign $entry slack start end
  report_checks -path_delay max -from $start -to $end \
    -fields {fanout cap slew} -digits 1 >> $::env(TRIAGE_OUT).paths
}
report_worst_slack -max -digits 1
report_tns -digits 1
