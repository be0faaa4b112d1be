# ROUTER SESSION OF THE ROUTED ECO
# Reads the DEF of flow/def_eco.py, in which only the nets to route are
# regular nets, and routes them against the fixed special wiring of the
# rest. Started by flow/route_eco.tcl.
set start [clock seconds]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_R_1x_*.lef $platform/lef/asap7sc7p5t_28_SL_1x_*.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(ROUTE_ECO_DEF)
set_thread_count $::env(ROUTE_ECO_THREADS)

# OBSTRUCTIONS
# Over violations of an earlier round against wiring that may not move
# (flow/route_eco.tcl), and over every routing layer outside the windows
# of the DEF (flow/def_eco.py): layer and box in database units, one a line.
# Each is cut to the die of the DEF, which holds only the windows' box: the
# global router crashed in its capacity adjustments (signal 11) on an
# obstruction outside the die.
set block [ord::get_db_block]
proc route_eco_obstructions { path } {
  set die [[ord::get_db_block] getDieArea]
  set count 0
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    if { [llength $line] != 5 } {
      error "route ECO scratch: unread obstruction line in $path: $line"
    }
    set layer [[ord::get_db_tech] findLayer [lindex $line 0]]
    if { $layer eq "NULL" } {
      error "route ECO scratch: no layer [lindex $line 0]"
    }
    lassign [lrange $line 1 4] x1 y1 x2 y2
    set x1 [expr { max($x1, [$die xMin]) }]
    set y1 [expr { max($y1, [$die yMin]) }]
    set x2 [expr { min($x2, [$die xMax]) }]
    set y2 [expr { min($y2, [$die yMax]) }]
    if { $x1 >= $x2 || $y1 >= $y2 } {
      continue
    }
    odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2
    incr count
  }
  close $stream
  return $count
}
set obstructions 0
if { [info exists ::env(ROUTE_ECO_KEEPOUTS)] && [file exists $::env(ROUTE_ECO_KEEPOUTS)] } {
  set obstructions [route_eco_obstructions $::env(ROUTE_ECO_KEEPOUTS)]
}
set outside 0
if { [info exists ::env(ROUTE_ECO_OUTSIDE)] } {
  set outside [route_eco_obstructions $::env(ROUTE_ECO_OUTSIDE)]
}

set regular 0
set special 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    incr special
  } elseif { [$net getSigType] eq "SIGNAL" } {
    incr regular
  }
}

# GLOBAL ROUTING
# The flow's layer capacities (flow/grt_pre.tcl); special wiring takes its
# own share of each global cell.
source [file join [file dirname [info script]] grt_pre.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose

# DETAILED ROUTING
# A violation against the fixed wiring was seen to stay from the fifth
# iteration on; the calling round then gives its nets to the router or puts
# an obstruction over it. In try 7's round 3 the router held 4 violations
# from its fifth iteration to its twentieth, and each of its "stubborn
# tiles" iterations took 2 min, 13 of the round's 16 min; eight iterations
# leave the rest to the next round.
detailed_route -output_drc $::env(ROUTE_ECO_DRC) -droute_end_iter 8 -verbose 1

write_def $::env(ROUTE_ECO_ROUTED)
puts "ROUTE ECO SCRATCH: $regular nets routed against $special special nets, $obstructions obstructions and $outside outside the windows, [expr { [clock seconds] - $start }] s in this session"
