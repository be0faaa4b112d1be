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

# LAYERS, VIAS AND CELLS
# Widths of the routing layers, the metals of each via and the size of each
# cell, for the DEF rewriting in flow/def_eco.py.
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
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      puts $out "master [$master getName] [$master getWidth] [$master getHeight]"
      # Routing layers that the master's obstructions and pins take, for a
      # component that flow/def_eco.py leaves out of a window that it reaches.
      set taken {}
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
          lappend taken [$layer getName]
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
              lappend taken [$layer getName]
            }
          }
        }
      }
      if { [llength $taken] } {
        puts $out "taken [$master getName] [lsort -unique $taken]"
      }
    }
  }
  close $out
}

# WIRE IMPORT
# The steps written by flow/def_eco.py, in the order of the DEF, as the
# database's own DEF reader encodes regular wiring. The points of each net
# are kept for the rule check's boxes.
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
        set ::route_eco_points([$net getName]) {}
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
        lappend ::route_eco_points([$net getName]) [lindex $fields 1] [lindex $fields 2]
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
# lie under their M2 wires can leave a short that it cannot mend, and it
# does not check a corner spacing against them. See the rounds below.
proc route_eco_check_net { name } {
  set block [ord::get_db_block]
  # A name read from a report or a Tcl list has lost the escapes of its
  # brackets, which the database's names keep.
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if { $net eq "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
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

# LEFT BY DETAILED ROUTING
# Nets that the flow's detailed router named in the violations it could not
# mend. The report must be read whole. The router writes no report when it
# ends clean, and its log must then say so.
proc route_eco_router_left { path log } {
  if { ![file exists $path] } {
    set stream [open $log]
    set counts [regexp -all -inline {Number of violations = (\d+)} [read $stream]]
    close $stream
    if { [llength $counts] == 0 || [lindex $counts end] != 0 } {
      error "route ECO: no report $path, and $log does not end with 0 violations"
    }
    return {}
  }
  set stream [open $path]
  set report [read $stream]
  close $stream
  set parsed [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report]
  if { [llength $parsed] / 7 != [regexp -all {violation type:} $report] } {
    error "route ECO: read [expr { [llength $parsed] / 7 }] of [regexp -all {violation type:} $report] violations in $path"
  }
  set nets {}
  foreach { match sources x1 y1 x2 y2 layer } $parsed {
    set named 0
    foreach source $sources {
      if { [regexp {^net:(.*)$} $source all name] } {
        lappend nets [[route_eco_check_net $name] getName]
        set named 1
      }
    }
    route_eco_log "detailed routing left a violation on $layer at $x1 $y1 $x2 $y2 um between [join [lsort -unique $sources] { and }]"
    if { !$named } {
      error "route ECO: a violation of detailed routing names no signal net ($path)"
    }
  }
  return [lsort -unique $nets]
}

# The router's session holds only windows around the nets it routes, each
# net's box of cells grown by this margin in um (flow/def_eco.py). In try 6
# a session on the whole block spent 6 min on pin access of every cell and
# 14 min on its first two iterations over the whole die for 381 nets.
set ::route_eco_window 5

proc route_eco_scratch { work round } {
  set python [expr { [info exists ::env(ROUTE_ECO_PYTHON)] ? $::env(ROUTE_ECO_PYTHON) : "python3" }]
  write_def $work/eco_in.def
  exec $python $::route_eco_dir/def_eco.py special $work/eco_in.def $work/eco_scratch.def \
    --layers $work/layers.txt --nets $work/nets.txt --window $::route_eco_window \
    --outside $work/outside.txt >@ stdout 2>@ stderr

  set ::env(ROUTE_ECO_DEF) $work/eco_scratch.def
  set ::env(ROUTE_ECO_OUTSIDE) $work/outside.txt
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

# RULE CHECK
# The database with the new wiring is written and checked in a session of
# its own (flow/route_eco_check.tcl). A check of the whole block held 38 GB
# and was stopped, so the session checks boxes: the block is cut into
# strips 55 um wide, and in each strip that the new wiring or the cells on
# its nets reach, the box around them, grown by 3 um. Returns the
# violations that touch one of the nets routed, each as
# {type layer {x1 y1 x2 y2} {sources}} in database units.
proc route_eco_rule_check { nets work round } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr { 55 * $dbu }]
  set grow [expr { 3 * $dbu }]
  array set strips {}
  set points {}
  foreach name $nets {
    set net [route_eco_check_net $name]
    if { [info exists ::route_eco_points([$net getName])] } {
      lappend points {*}$::route_eco_points([$net getName])
    }
    foreach iterm [$net getITerms] {
      set rect [[$iterm getInst] getBBox]
      lappend points [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  foreach { x y } $points {
    set strip [expr { ($x - [$die xMin]) / $width }]
    if { [info exists strips($strip)] } {
      set strips($strip) [route_eco_box_union $strips($strip) [list $x $y $x $y]]
    } else {
      set strips($strip) [list $x $y $x $y]
    }
  }
  set boxes {}
  foreach strip [lsort -integer [array names strips]] {
    lassign $strips($strip) x1 y1 x2 y2
    lappend boxes [list [expr { max($x1 - $grow, [$die xMin]) }] [expr { max($y1 - $grow, [$die yMin]) }] \
      [expr { min($x2 + $grow, [$die xMax]) }] [expr { min($y2 + $grow, [$die yMax]) }]]
  }

  write_db $work/eco_check.odb
  set ::env(ROUTE_ECO_CHECK_DB) $work/eco_check.odb
  set ::env(ROUTE_ECO_CHECK_BOXES) [join $boxes ";"]
  set ::env(ROUTE_ECO_CHECK_REPORT) $work/eco_check_$round
  foreach file [glob -nocomplain $work/eco_check_$round.*.rpt] {
    file delete $file
  }
  set status [catch { exec openroad -no_init -no_splash -exit $::route_eco_dir/route_eco_check.tcl \
                        > $work/check_$round.log 2>@1 } message]
  file delete $work/eco_check.odb
  set stream [open $work/check_$round.log]
  set log [read $stream]
  close $stream
  if { $status || ![regexp {ROUTE ECO CHECK: (\d+) markers in (\d+) boxes in (\d+) s} $log line markers checked seconds]
       || $checked != [llength $boxes] } {
    puts [join [lrange [split $log "\n"] end-30 end] "\n"]
    error "route ECO: the rule check failed ($work/check_$round.log)"
  }

  set plain [lmap name $nets { string map {\\ {}} $name }]
  set report ""
  for { set index 0 } { $index < [llength $boxes] } { incr index } {
    if { ![file exists $work/eco_check_$round.$index.rpt] } {
      error "route ECO: the rule check wrote no report $work/eco_check_$round.$index.rpt"
    }
    set stream [open $work/eco_check_$round.$index.rpt]
    append report [read $stream]
    close $stream
  }
  set found [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
    $report]
  if { [llength $found] / 8 != $markers } {
    error "route ECO: read [expr { [llength $found] / 8 }] of $markers violations in $work/eco_check_$round.*.rpt"
  }
  set violations {}
  foreach { match type sources bx1 by1 bx2 by2 layer } $found {
    set touched 0
    foreach source $sources {
      if { [regexp {^net:(.*)$} $source all name] && [lsearch -exact $plain [string map {\\ {}} $name]] >= 0 } {
        set touched 1
      }
    }
    set box [lmap value [list $bx1 $by1 $bx2 $by2] { expr { round($value * $dbu) } }]
    # Boxes overlap at strip edges, so a marker can be read twice.
    if { $touched && [lsearch -exact $violations [list $type $layer $box $sources]] < 0 } {
      lappend violations [list $type $layer $box $sources]
    }
  }
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr { $area + ($x2 - $x1) * ($y2 - $y1) / double($dbu) / $dbu }]
  }
  route_eco_log [format "round %d check: %d markers in %d boxes of %.0f um2 in all, %d on the nets routed, %d s" \
    $round $markers [llength $boxes] $area [llength $violations] $seconds]
  return $violations
}

proc route_eco_box_union { box add } {
  if { [llength $box] == 0 } {
    return $add
  }
  lassign $box x1 y1 x2 y2
  lassign $add a1 b1 a2 b2
  return [list [expr { min($x1, $a1) }] [expr { min($y1, $b1) }] [expr { max($x2, $a2) }] [expr { max($y2, $b2) }]]
}

# ROUNDS
# The first round routes every net of the ECO in the router's session. If
# the router leaves violations, the nets it names beside them, its own and
# its neighbours, are routed in the next round. If it leaves none, its
# wiring is copied into this database and the rule check judges every net
# of the ECO there. Every violation that the check finds on a net of the
# ECO puts a routing obstruction over the violation, grown by 30 nm on its
# layer, for the next round, whatever the other net is: the corner spacing
# there is 20 nm, and the router keeps its wires clear of an obstruction.
# Giving the other net to the router instead moved the fault one ring of
# neighbours outward each round (runs/route_eco.rst, try 5). The next round
# then routes only the nets of the ECO that the check named; the others
# keep the wiring copied in, held like every other wire. Likewise, after a
# round in which the router leaves violations, the wiring of the nets it
# names in none is copied in, and only the named nets are routed again. Where the router
# leaves a violation against an obstruction, the obstructions beside it are
# taken away and the ordinary signal nets they kept clear are routed in
# their place. At most twelve rounds.
proc route_eco_route { nets work } {
  set nets [lsort -unique [lmap name $nets { [route_eco_check_net $name] getName }]]
  set todo $nets
  route_eco_write_layers $work/layers.txt
  # Each obstruction is {layer x1 y1 x2 y2}; beside it, the ordinary signal
  # nets that it keeps clear.
  set keepouts {}
  set keepout_nets {}
  set taken {}
  set start [clock seconds]
  set peak 0
  set python [expr { [info exists ::env(ROUTE_ECO_PYTHON)] ? $::env(ROUTE_ECO_PYTHON) : "python3" }]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grow [expr { round(0.030 * $dbu) }]
  set near [expr { round(0.200 * $dbu) }]
  set last_round 12
  array unset ::route_eco_points
  for { set round 1 } { 1 } { incr round } {
    foreach name $todo {
      set net [route_eco_check_net $name]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set list [open $work/nets.txt w]
    puts $list [join $todo "\n"]
    close $list
    set stream [open $work/keepouts.txt w]
    foreach keepout $keepouts {
      puts $stream $keepout
    }
    close $stream
    set ::env(ROUTE_ECO_KEEPOUTS) $work/keepouts.txt
    lassign [route_eco_scratch $work $round] violations round_peak scratch
    set peak [expr { max($peak, $round_peak) }]
    route_eco_log "round $round: [llength $todo] of the ECO's [llength $nets] nets, [llength $keepouts] obstructions, $violations violations; $scratch"

    set next {}
    set changed 0
    if { $violations == 0 } {
      exec $python $::route_eco_dir/def_eco.py wires $work/eco_routed.def $work/wires.txt \
        --nets $work/nets.txt >@ stdout 2>@ stderr
      route_eco_import $work/wires.txt
      set found [route_eco_rule_check $nets $work $round]
      if { [llength $found] == 0 } {
        break
      }
      set plain [lmap net $nets { string map {\\ {}} $net }]
      foreach violation $found {
        lassign $violation type layer box sources
        set held {}
        foreach source $sources {
          if { ![regexp {^net:(.*)$} $source all name] } {
            continue
          }
          set index [lsearch -exact $plain [string map {\\ {}} $name]]
          if { $index >= 0 } {
            lappend next [lindex $nets $index]
          } elseif { [catch { route_eco_check_net $name } net] } {
            route_eco_log "round $round check: $name may not move: $net"
          } else {
            lappend held [$net getName]
          }
        }
        route_eco_log "round $round check: $type on $layer at [join [lmap value $box { format %.3f [expr { $value / double($dbu) }] }]] um between [join $sources { and }]"
        lassign $box x1 y1 x2 y2
        set keepout [list $layer [expr { $x1 - $grow }] [expr { $y1 - $grow }] [expr { $x2 + $grow }] [expr { $y2 + $grow }]]
        # A spot whose obstruction was taken away before comes back when the
        # two nets are routed one against the other's fixed wiring, which
        # the router does not check for corner spacing. Both are then routed
        # in one session, where it does, and the spot gets no obstruction.
        if { [lsearch -exact $taken $keepout] >= 0 } {
          lappend next {*}$held
          set changed 1
          route_eco_log "round $round check: the spot of an obstruction taken away before, both nets routed in one session"
        } elseif { [lsearch -exact $keepouts $keepout] < 0 } {
          lappend keepouts $keepout
          lappend keepout_nets $held
          set changed 1
          route_eco_log "round $round check: obstruction on $layer over it for the next round"
        }
      }
      set violations [llength $found]
    } else {
      # The nets that the router names stay to route, with the neighbours
      # it names; the wiring of the others is copied in, held from now on.
      set next {}
      set stream [open $work/eco_drc_$round.rpt]
      set report [read $stream]
      close $stream
      # A net that may not move (a clock net) gets an obstruction over the
      # violation instead, as for the check below.
      set against {}
      set parsed [regexp -all -inline \
        {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report]
      if { [llength $parsed] / 7 != [regexp -all {violation type:} $report] } {
        error "route ECO: read [expr { [llength $parsed] / 7 }] of [regexp -all {violation type:} $report] violations in $work/eco_drc_$round.rpt"
      }
      foreach { match sources x1 y1 x2 y2 layer } $parsed {
        set box [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }]
        if { [string match *obstruction* $sources] } {
          lappend against $box
        }
        foreach source $sources {
          if { ![regexp {^net:(.*)$} $source all name] } {
            continue
          }
          if { [catch { route_eco_check_net $name } net] } {
            lassign $box b1 c1 b2 c2
            set keepout [list $layer [expr { $b1 - $grow }] [expr { $c1 - $grow }] [expr { $b2 + $grow }] [expr { $c2 + $grow }]]
            route_eco_log "round $round: $name may not move ($net)"
            if { [lsearch -exact $keepouts $keepout] < 0 } {
              lappend keepouts $keepout
              lappend keepout_nets {}
              set changed 1
              route_eco_log "round $round: obstruction on $layer over [join [lmap value $box { format %.3f [expr { $value / double($dbu) }] }]] um for the next round"
            }
            continue
          }
          set name [$net getName]
          if { [lsearch -exact $next $name] < 0 } {
            lappend next $name
            if { [lsearch -exact $todo $name] < 0 } {
              set changed 1
            }
            route_eco_log "round $round: [expr { [lsearch -exact $nets $name] < 0 ? {neighbour} : {net of the ECO} }] $name given to the router"
          }
        }
      }
      # A violation against an obstruction: the obstructions within 200 nm
      # of it are taken away where they keep an ordinary signal net clear,
      # and that net is routed instead.
      set kept {}
      set kept_nets {}
      foreach keepout $keepouts held $keepout_nets {
        lassign $keepout layer k1 l1 k2 l2
        set hit 0
        foreach box $against {
          lassign $box v1 w1 v2 w2
          if { $v1 - $near <= $k2 && $k1 <= $v2 + $near && $w1 - $near <= $l2 && $l1 <= $w2 + $near } {
            set hit 1
          }
        }
        if { $hit && [llength $held] } {
          lappend taken $keepout
          route_eco_log "round $round: obstruction $keepout taken away, [join $held { and }] given to the router"
          lappend next {*}$held
          set changed 1
        } else {
          lappend kept $keepout
          lappend kept_nets $held
        }
      }
      set keepouts $kept
      set keepout_nets $kept_nets
      set clean {}
      foreach name $todo {
        if { [lsearch -exact $next $name] < 0 } {
          lappend clean $name
        }
      }
      if { [llength $clean] } {
        set list [open $work/nets_clean.txt w]
        puts $list [join $clean "\n"]
        close $list
        exec $python $::route_eco_dir/def_eco.py wires $work/eco_routed.def $work/wires.txt \
          --nets $work/nets_clean.txt >@ stdout 2>@ stderr
        route_eco_import $work/wires.txt
        set changed 1
        route_eco_log "round $round: wiring of [llength $clean] nets that the router named in no violation copied in"
      }
    }
    # A round that adds no net and no obstruction would repeat the last.
    if { !$changed } {
      error "route ECO: $violations violations left after round $round, with no net or obstruction to add ($work)"
    }
    if { $round >= $last_round } {
      error "route ECO: $violations violations left after round $round ($work)"
    }
    set todo [lsort -unique [lmap name $next { [route_eco_check_net $name] getName }]]
    set nets [lsort -unique [concat $nets $todo]]
  }

  route_eco_log [format "routed %d nets in %d rounds in %d s, router's peak %.1f GB, 0 violations in the router and in the rule check" \
    [llength $nets] $round [expr { [clock seconds] - $start }] [expr { $peak / 1024.0 }]]
  foreach name $nets {
    route_eco_log "rerouted $name"
  }
  return $nets
}
