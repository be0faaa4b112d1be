# HOLD ECO ON THE ROUTED DATABASE
# Endpoints left below the hold target after routing get delay cells in
# front of their pins, placed beside them, and only their nets are routed
# again. The tree stage and global routing repair hold with their own
# margins, so this serves the few tens of endpoints that routing moved.
#
# Each endpoint takes the smallest delay cell that reaches the target at the
# fast corner and keeps its setup slack at the slow corner above the floor.
# repair_timing is not used on the routed database (flow/eco.tcl).

proc hold_endpoints { target } {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -sort_by_slack -slack_max $target \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
  }
  return $ends
}

proc pin_slack { pin delay } {
  set path_ends [find_timing_paths -to $pin -path_delay $delay -endpoint_path_count 1]
  if { [llength $path_ends] == 0 } {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}

set ::hold_eco_dir [file dirname [info script]]

proc hold_eco { target setup_floor } {
  set block [ord::get_db_block]
  set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  unset_dont_use [get_lib_cells */HB*]

  # Scan links and the reset pins' removal are timed, as in flow/hold.tcl.
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]

  set ends [hold_endpoints $target]
  puts "Hold ECO: [llength $ends] endpoints below $target ps"
  if { [llength $ends] > 0 } {
    source $::hold_eco_dir/grt_pre.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
  }
  set inserted {}
  set nets {}
  set left {}
  set index 0
  foreach end $ends {
    lassign $end pin slack
    set load [sta::sta_to_db_pin $pin]
    set old_net [$load getNet]
    set name hold_eco_$index
    incr index
    set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
      -buffer_name $name -net_name ${name}_net]
    # The command returns the database's instance in the flow's sessions and
    # the timer's in a plain one.
    if { ![string match *odb__dbInst* $inst] } {
      set inst [sta::sta_to_db_inst $inst]
    }
    lassign [[$load getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # Next size up while hold misses and setup allows it.
    set chosen 0
    for { set size 0 } { $size < [llength $cells] } { incr size } {
      if { $size > 0 } {
        replace_cell [get_cells [$inst getName]] [lindex $cells $size]
      }
      set setup [pin_slack $pin max]
      if { $setup < $setup_floor } {
        if { $size > 0 } {
          replace_cell [get_cells [$inst getName]] [lindex $cells [expr { $size - 1 }]]
        }
        break
      }
      set chosen $size
      if { [pin_slack $pin min] >= $target } {
        break
      }
    }
    set hold [pin_slack $pin min]
    puts [format "Hold ECO: %s %.1f -> %.1f ps with %s, setup %.1f ps" [get_full_name $pin] $slack $hold \
      [[$inst getMaster] getName] [pin_slack $pin max]]
    if { $hold < $target } {
      lappend left $pin
    }
    lappend inserted $inst
    lappend nets $old_net [$load getNet]
  }

  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use [get_lib_cells */HB*]
  if { [llength $inserted] == 0 } {
    return 0
  }

  # PLACEMENT
  # Only the new cells move: every other cell is locked while the delay
  # cells are legalized. The final stage does not carry the platform's list
  # of fill cells, so the fillers are put back later with the masters that
  # routing's fill used.
  set fillers {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      lappend fillers [[$inst getMaster] getName]
    }
  }
  set fillers [lsort -unique $fillers]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The new cells keep a site free on each side, so that they take no
  # access point from a neighbour's pins (DRT-1231).
  set_placement_padding -masters $cells -left 1 -right 1
  detailed_placement
  set_placement_padding -masters $cells -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # ROUTING
  # The split nets lose their wires and are routed again, and so do the
  # signal nets of the cells beside each new one, whose pin access the new
  # cell changes. The router's incremental mode was opened before the
  # first edit.
  set dbu [$block getDbUnitsPerMicron]
  foreach inst $inserted {
    set box [$inst getBBox]
    set reach [expr { $dbu / 2 }]
    foreach other [$block getInsts] {
      set near [$other getBBox]
      if { [$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach
           || [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach } {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 64 } {
          lappend nets $net
        }
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "Hold ECO: [llength $nets] nets to route again"

  # A pin that still has no access point stops the router. Its net loses
  # its wires too, and the router runs again.
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route -droute_end_iter 64 -verbose 1 \
                          -output_drc $::env(REPORTS_DIR)/6_hold_eco_drc.rpt } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if { $attempt >= 4 || [llength $blocked] == 0 } {
      error $message
    }
    foreach { line name } $blocked {
      set iterm [$block findITerm $name]
      if { $iterm eq "NULL" } {
        error "Hold ECO: no pin $name in the database"
      }
      set net [$iterm getNet]
      puts "Hold ECO: no access point on $name, net [$net getName] routed again"
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # The fillers go back only after routing, as in the flow: the decap
  # cells' shapes in place during a first try left pins without access
  # points and gave the router 2,637 new violations.
  filler_placement $fillers
  check_placement
  puts "Hold ECO: [llength $inserted] delay cells, [llength $left] endpoints still below $target ps"
  return [llength $inserted]
}
