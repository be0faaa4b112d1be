# PORT REGISTERS
# Every input is captured by a register next to its pin, but global placement
# pulls a capture register towards the logic it feeds. An AXI input whose
# capture path has less than 50 ps of setup slack here, with at most eight
# capture registers, has them and the cells between pin and register moved
# beside its pin; the detailed placer then legalizes them. Inputs with more
# slack stay where placement put them: pulled without this test, the W queue's
# 1,821 cells raised the cell area of a 20 um square at the west edge from
# 46% to 63%, and detailed routing did not converge there. The scheduler's
# and the DFI's inputs are left alone: pulled to the notch edges, the
# scheduler's capture registers loaded the corridor between the macro row and
# the notch's inner corner until global routing overflowed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pull_distance [expr {20 * $dbu}]
set pull_slack 50
set inset [expr {3 * $dbu}]
set core [$block getCoreArea]
set moved 0
set pulled_ports 0
foreach port [get_ports -filter "direction == input" axi_*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
  set pin_y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
  set path_ends [find_timing_paths -from $port -path_delay max -group_path_count 9 -endpoint_path_count 1]
  if {[llength $path_ends] == 0 || [llength $path_ends] > 8} continue
  set worst [tcl::mathfunc::min {*}[lmap path_end $path_ends {sta::time_sta_ui [$path_end slack]}]]
  if {$worst >= $pull_slack} continue
  incr pulled_ports
  foreach path_end $path_ends {
    set endpoint [sta::sta_to_db_inst [[$path_end pin] instance]]
    if {![[$endpoint getMaster] isSequential]} continue
    lassign [$endpoint getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) < $pull_distance} continue
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} break
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[$inst isFixed]} continue
      $inst setLocation $pin_x $pin_y
      incr moved
    }
  }
}
puts "Port registers: $moved cells of $pulled_ports inputs moved beside their pins."
