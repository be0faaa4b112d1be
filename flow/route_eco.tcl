# ROUTED ECO
# Delay cells for hold and buffers for slew are added to the routed
# database beside their pins, and only the nets they split are routed. The
# router runs in a session of its own (flow/route_eco_scratch.tcl) on a DEF
# in which every other routed net is a special net whose wiring is special
# wiring, which the router keeps as it is. No other wire, clock nets
# included, can move. The router's wiring of the split nets is then copied
# into this database by the wire encoder.
#
# A new session that loads the whole routed database routes every net again
# and stopped on pins without an access point (DRT-1231) on nets that no
# change had touched (runs/route_eco.rst).

set ::route_eco_dir [file dirname [info script]]

proc route_eco_log { text } {
  puts "ROUTE ECO: $text"
  if { [info exists ::route_eco_summary] } {
    puts $::route_eco_summary $text
    flush $::route_eco_summary
  }
}

# Scan links and the reset pins' removal are timed, as in flow/hold.tcl.
proc route_eco_hold_timing { on } {
  if { $on } {
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]
  } else {
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
    set_case_analysis 0 [get_ports scan_en]
  }
}

proc route_eco_slack { pin delay } {
  set path_ends [find_timing_paths -to $pin -path_delay $delay -endpoint_path_count 1]
  if { [llength $path_ends] == 0 } {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}

# The nets on a new cell's pins: the net it was put into and the one it
# drives. insert_buffer appends a number to the names it is given.
proc route_eco_inst_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc route_eco_db_inst { inst } {
  # insert_buffer returns the database's instance in the flow's sessions
  # and the timer's in a plain one.
  if { ![string match *odb__dbInst* $inst] } {
    set inst [sta::sta_to_db_inst $inst]
  }
  return $inst
}

# HOLD
# Each endpoint below the selection slack gets the smallest delay cell that
# takes it to the aim at the fast corner while its setup slack at the slow
# corner stays above the floor. Returns the new instances and the nets they
# split.
proc route_eco_hold { select aim setup_floor pass } {
  set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  unset_dont_use [get_lib_cells */HB*]
  route_eco_hold_timing 1

  set ends {}
  foreach path_end [find_timing_paths -path_delay min -sort_by_slack -slack_max $select \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
  }
  route_eco_log "pass $pass: [llength $ends] endpoints below $select ps of hold"

  set inserted {}
  set nets {}
  set index 0
  foreach end $ends {
    lassign $end pin slack
    set load [sta::sta_to_db_pin $pin]
    set name route_eco_hold_${pass}_$index
    incr index
    set inst [route_eco_db_inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
      -buffer_name $name -net_name ${name}_net]]
    lassign [[$load getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # Next size up while hold misses and setup allows it.
    for { set size 1 } { $size < [llength $cells] && [route_eco_slack $pin min] < $aim } { incr size } {
      replace_cell [get_cells [$inst getName]] [lindex $cells $size]
      if { [route_eco_slack $pin max] < $setup_floor } {
        replace_cell [get_cells [$inst getName]] [lindex $cells [expr { $size - 1 }]]
        break
      }
    }
    route_eco_log [format "pass %d: hold %s %.1f -> %.1f ps with %s %s, setup %.1f ps" $pass \
      [get_full_name $pin] $slack [route_eco_slack $pin min] [[$inst getMaster] getName] [$inst getName] \
      [route_eco_slack $pin max]]
    lappend inserted $inst
    lappend nets {*}[route_eco_inst_nets $inst]
  }

  route_eco_hold_timing 0
  set_dont_use [get_lib_cells */HB*]
  return [list $inserted $nets]
}

# SLEW
# A pin still above the limit less the margin after the Vt swaps has an
# SLVT driver already. A buffer beside the driver then takes the net's
# loads, so that the driver sees only the buffer's input.
proc route_eco_slew { limit_ps margin_ps pass } {
  set_max_transition [expr { $limit_ps - $margin_ps }] [current_design]
  set pins [vt_slew_violators]
  route_eco_log "pass $pass: [llength $pins] pins above [expr { $limit_ps - $margin_ps }] ps of slew"

  # One buffer for each driver, whichever of its net's pins are over.
  set drivers [dict create]
  foreach pin_name $pins {
    set pin [get_pins -quiet $pin_name]
    set net [expr { [llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $pin_name] }]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      route_eco_log "pass $pass: slew $pin_name left, no single driving pin"
      continue
    }
    if { [get_property $driver is_clock] } {
      route_eco_log "pass $pass: slew $pin_name left, driven by the clock network"
      continue
    }
    dict lappend drivers [get_full_name $driver] $pin_name
  }

  set inserted {}
  set nets {}
  set index 0
  dict for { driver_name over } $drivers {
    set driver [get_pins $driver_name]
    set net [get_nets -of_objects $driver]
    set name route_eco_slew_${pass}_$index
    incr index
    set inst [route_eco_db_inst [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net $net \
      -buffer_name $name -net_name ${name}_net]]
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    route_eco_log "pass $pass: slew [$inst getName] beside $driver_name for $over"
    lappend inserted $inst
    lappend nets {*}[route_eco_inst_nets $inst]
  }
  set_max_transition $limit_ps [current_design]
  return [list $inserted $nets]
}

# PLACEMENT
# Only the new cells move: every other cell is locked while they are
# legalized, each with a free site on either side, so that it takes no
# access point from a neighbour's pins.
proc route_eco_place { inserted } {
  set block [ord::get_db_block]
  set masters {}
  foreach inst $inserted {
    lappend masters [[$inst getMaster] getName]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters [lsort -unique $masters] -left 1 -right 1
  detailed_placement
  set_placement_padding -masters [lsort -unique $masters] -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $inserted {
    lassign [$inst getLocation] x y
    route_eco_log [format "placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  }
}

# LAYERS AND VIAS
# Widths of the routing layers and the metals of each via, for the DEF
# rewriting in flow/def_eco.py.
proc route_eco_write_layers { path } {
  set out [open $path w]
  set tech [[ord::get_db] getTech]
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "ROUTING" } {
      puts $out "layer [$layer getName] [$layer getWidth]"
    }
  }
  foreach via [concat [$tech getVias] [[ord::get_db_block] getVias]] {
    puts $out "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
  }
  close $out
}

# WIRE IMPORT
# The steps written by flow/def_eco.py, in the order of the DEF, as the
# database's own DEF reader encodes regular wiring.
proc route_eco_import { path } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  set stream [open $path]
  set count 0
  set net ""
  while { [gets $stream line] >= 0 } {
    set fields [split $line]
    switch -- [lindex $fields 0] {
      net {
        set net [$block findNet [lindex $fields 1]]
        if { $net eq "NULL" } {
          error "route ECO: no net [lindex $fields 1] in the database"
        }
        if { [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
        $encoder begin [odb::dbWire_create $net]
        set open 0
      }
      path {
        set layer [$tech findLayer [lindex $fields 1]]
        if { $layer eq "NULL" } {
          error "route ECO: no layer [lindex $fields 1]"
        }
        $encoder newPath $layer ROUTED
        set open 1
      }
      point {
        if { [llength $fields] == 4 } {
          $encoder addPoint [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
        } else {
          $encoder addPoint [lindex $fields 1] [lindex $fields 2]
        }
      }
      via {
        set name [lindex $fields 1]
        set via [$tech findVia $name]
        if { $via ne "NULL" } {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $name]
          if { $via eq "NULL" } {
            error "route ECO: via $name is neither in the technology nor in the block"
          }
          $encoder addVia $via
        }
      }
      rect {
        $encoder addRect {*}[lrange $fields 1 4]
      }
      end {
        $encoder end
        incr count
      }
      default {
        error "route ECO: unread line in $path: $line"
      }
    }
  }
  close $stream
  return $count
}

# ROUTING
# The router sees the other nets' wires as fixed, so a new cell whose pins
# lie under their M2 wires can leave a short that it cannot mend. The nets
# that it names in its remaining violations are then given to it as well,
# and it starts again, for at most three rounds.
proc route_eco_check_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if { $net eq "NULL" } {
    error "route ECO: no net $name"
  }
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
    error "route ECO: net $name is [$net getSigType], not an ordinary signal net"
  }
  # No clock net may be routed again, since its wires set the arrival at
  # every sink below it.
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if { [get_property $pin is_clock] } {
      error "route ECO: net $name is part of a clock network ([get_full_name $pin])"
    }
  }
  return $net
}

proc route_eco_scratch { work round } {
  set python [expr { [info exists ::env(ROUTE_ECO_PYTHON)] ? $::env(ROUTE_ECO_PYTHON) : "python3" }]
  write_def $work/eco_in.def
  exec $python $::route_eco_dir/def_eco.py special $work/eco_in.def $work/eco_scratch.def \
    --layers $work/layers.txt --nets $work/nets.txt >@ stdout 2>@ stderr

  set ::env(ROUTE_ECO_DEF) $work/eco_scratch.def
  set ::env(ROUTE_ECO_ROUTED) $work/eco_routed.def
  set ::env(ROUTE_ECO_DRC) $work/eco_drc_$round.rpt
  file delete $work/eco_routed.def $work/eco_drc_$round.rpt
  set status [catch { exec openroad -no_init -no_splash -exit $::route_eco_dir/route_eco_scratch.tcl \
                        > $work/route_$round.log 2>@1 } message]
  set stream [open $work/route_$round.log]
  set log [read $stream]
  close $stream
  if { $status } {
    puts [join [lrange [split $log "\n"] end-30 end] "\n"]
    error "route ECO: the router's session failed ($work/route_$round.log)"
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if { [llength $counts] == 0 } {
    error "route ECO: no violation count in $work/route_$round.log"
  }
  set peak 0
  foreach { line value } [regexp -all -inline {peak = ([0-9.]+) \(MB\)} $log] {
    set peak [expr { max($peak, $value) }]
  }
  regexp {ROUTE ECO SCRATCH: ([^\n]*)} $log line scratch
  return [list [lindex $counts end] $peak $scratch]
}

proc route_eco_route { nets work } {
  set nets [lsort -unique $nets]
  foreach name $nets {
    route_eco_check_net $name
  }
  route_eco_write_layers $work/layers.txt
  set start [clock seconds]
  set peak 0
  for { set round 1 } { 1 } { incr round } {
    foreach name $nets {
      set net [route_eco_check_net $name]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set list [open $work/nets.txt w]
    puts $list [join $nets "\n"]
    close $list
    lassign [route_eco_scratch $work $round] violations round_peak scratch
    set peak [expr { max($peak, $round_peak) }]
    route_eco_log "round $round: [llength $nets] nets, $violations violations; $scratch"
    if { $violations == 0 } {
      break
    }

    # NEIGHBOURS
    set stream [open $work/eco_drc_$round.rpt]
    set report [read $stream]
    close $stream
    set neighbours {}
    foreach { match name } [regexp -all -inline {net:(\S+)} $report] {
      if { [lsearch -exact $nets $name] < 0 && [lsearch -exact $neighbours $name] < 0 } {
        lappend neighbours $name
      }
    }
    if { $round >= 3 || [llength $neighbours] == 0 } {
      error "route ECO: the router left $violations violations ($work/eco_drc_$round.rpt)"
    }
    foreach name $neighbours {
      set net [route_eco_check_net $name]
      lappend nets [$net getName]
      route_eco_log "round $round: neighbour [$net getName] given to the router"
    }
    set nets [lsort -unique $nets]
  }

  set python [expr { [info exists ::env(ROUTE_ECO_PYTHON)] ? $::env(ROUTE_ECO_PYTHON) : "python3" }]
  exec $python $::route_eco_dir/def_eco.py wires $work/eco_routed.def $work/wires.txt \
    --nets $work/nets.txt >@ stdout 2>@ stderr
  set imported [route_eco_import $work/wires.txt]
  route_eco_log [format "routed %d nets in %d s, router's peak %.1f GB, 0 violations" \
    $imported [expr { [clock seconds] - $start }] [expr { $peak / 1024.0 }]]
  foreach name $nets {
    route_eco_log "rerouted $name"
  }
  return $nets
}
