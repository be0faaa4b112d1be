# Hold slack of every endpoint within 150 ps, with the scan links timed, for
# comparing one stage of the flow with the next.
proc write_hold_slacks { path } {
  unset_case_analysis [get_ports scan_en]
  set out [open $path w]
  set count 0
  foreach path_end [find_timing_paths -path_delay min -sort_by_slack -slack_max 150 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out "[get_full_name [$path_end pin]]\t[format %.2f [sta::time_sta_ui [$path_end slack]]]"
    incr count
  }
  close $out
  set_case_analysis 0 [get_ports scan_en]
  puts "Hold slacks: $count endpoints within 150 ps in $path"
}

# HOLD REPAIR
# The flow's constraints hold scan_en at 0, which leaves every scan link (Q to
# SI) untimed. The case is lifted while hold is repaired, so that the links are
# repaired against the functional clock; a hold check does not depend on the
# period. The reset pins' removal at their synchronizers is a false path in
# func, where the synchronizer retimes the release, but is checked in shift,
# where the pins are driven like any other input. It is repaired here with the
# false paths lifted and the shift mode's minimum input delay of 0, then the
# false paths are set again. Every input port has a minimum delay of 0 at the
# mean clock arrival, so hold repair needs more buffers than the stock cap of
# a fifth of the instances. The platform's delay cells (HB*, barred by its
# *xp* pattern) are freed for it, which takes fewer cells.
proc repair_hold { margin } {
  unset_dont_use [get_lib_cells */HB*]
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]

  repair_timing -hold -hold_margin $margin -max_buffer_percent 40 -verbose

  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use [get_lib_cells */HB*]
}
