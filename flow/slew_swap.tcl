# SLEW REPAIR ON THE ROUTED DATABASE
# Sourced by the final stage's hook (flow/eco.tcl) after flow/vt_swap.tcl.
# Kept apart from flow/vt_swap.tcl, which the tree stage also reads, so
# that a change here redoes only the final stage.

# SLEW
# Global routing's parasitics can read a long net from a weak driver under
# its slew limit where the routed extraction exceeds it: a 72 um two-pin
# net from an AO21x1 read under the repair's 20% margin after global
# routing and 0.3374 ns against 0.32 at the slow corner after detailed
# routing (the release run of commit b5ee43a). Every pin whose slew comes
# within the margin of its limit has its net's driver moved to the SLVT
# twin, in place, which changes no wire. The limit is tightened for this
# session only; the SDC of the later steps is the flow's own. A swap whose
# path then falls below the hold guard at either corner, scan links and
# reset removal timed, is taken back and its pin listed. A pin left over
# gets a buffer from the routed ECO (flow/route_eco.tcl).
proc vt_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

proc vt_slew_swaps { limit_ps margin_ps { hold_guard 0.0 } } {
  set_max_transition [expr { $limit_ps - $margin_ps }] [current_design]
  set pins [vt_slew_violators]
  puts "SLEW [llength $pins] pins above [expr { $limit_ps - $margin_ps }] ps at the limit less the margin"
  set drivers [dict create]
  foreach name $pins {
    # An output port's net is driven by the block's own output buffer.
    set pin [get_pins -quiet $name]
    if { [llength $pin] } {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if { [llength $net] == 0 } {
      puts "SLEW left $name: no net found"
      continue
    }
    set driver {}
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if { $driver eq "" } {
      puts "SLEW left $name: driven by a port"
      continue
    }
    dict set drivers [get_full_name $driver] $name
  }
  set swapped 0
  route_eco_hold_timing 1
  foreach driver_name [dict keys $drivers] {
    set driver [get_pins $driver_name]
    set inst [get_cells -of_objects $driver]
    set cell [get_name [get_lib_cells -of_objects $inst]]
    set pin_name [dict get $drivers $driver_name]
    if { [get_property $driver is_clock] || [string match ICG* $cell] } {
      puts "SLEW left $pin_name: driven by the clock network ($cell)"
      continue
    }
    if { ![string match *_ASAP7_75t_R $cell] } {
      puts "SLEW left $pin_name: driver $driver_name is $cell"
      continue
    }
    set twin [get_lib_cells -quiet */[string range $cell 0 end-1]SL]
    if { [llength $twin] == 0 } {
      puts "SLEW left $pin_name: $cell has no SLVT twin"
      continue
    }
    set hold_paths [find_timing_paths -path_delay min -through $driver -group_path_count 1]
    set hold_pin [expr { [llength $hold_paths] ? [sta::time_sta_ui [[lindex $hold_paths 0] slack]] : 1e30 }]
    replace_cell $inst [lindex $twin 0]
    set hold_paths [find_timing_paths -path_delay min -through $driver -group_path_count 1]
    set hold_after [expr { [llength $hold_paths] ? [sta::time_sta_ui [[lindex $hold_paths 0] slack]] : 1e30 }]
    if { $hold_after < $hold_guard && $hold_after < $hold_pin } {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      puts [format "SLEW left %s: the SLVT driver misses hold through it (%.1f ps)" $pin_name $hold_after]
      continue
    }
    incr swapped
    puts "SLEW swapped $driver_name $cell for $pin_name"
  }
  route_eco_hold_timing 0
  set left [vt_slew_violators]
  puts "SLEW $swapped drivers moved to SLVT, [llength $left] pins still above the limit less the margin"
  foreach name $left {
    puts "SLEW still $name"
  }
  set_max_transition $limit_ps [current_design]
  return $swapped
}
