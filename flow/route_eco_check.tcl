# RULE CHECK SESSION OF THE ROUTED ECO
# Checks the database with the ECO's wiring imported, where every net is a
# regular net again, with the detailed router's rule checker, box by box
# (ROUTE_ECO_CHECK_BOXES, database units, boxes apart by ';'); box N is
# reported in ROUTE_ECO_CHECK_REPORT.N.rpt. The router's own session does
# not report a corner spacing between its new wires and the fixed special
# wiring (runs/route_eco.rst), so this check judges the ECO's wiring
# against its neighbours. Started by flow/route_eco.tcl.
set start [clock seconds]
read_db $::env(ROUTE_ECO_CHECK_DB)
set block [ord::get_db_block]
# The routing guides of every net made the checker's model of the block
# hold 29 GB, and the session was stopped; the checker needs none. Its
# global cells are set to 1.86 um, seven to a 13 um tile.
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
if { [$block getGCellGrid] eq "NULL" } {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr { int(13 * [$block getDbUnitsPerMicron] / 7) }]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr { [$die dx] / $step }] $step
$grid addGridPatternY [$die yMin] [expr { [$die dy] / $step }] $step
set_thread_count $::env(ROUTE_ECO_THREADS)
set markers 0
set index 0
foreach box [split $::env(ROUTE_ECO_CHECK_BOXES) ";"] {
  if { [llength $box] != 4 } {
    error "route ECO check: unread box $box"
  }
  drt::check_drc -box $box -output_file $::env(ROUTE_ECO_CHECK_REPORT).$index.rpt -marker_name route_eco_$index
  set category [$block findMarkerCategory route_eco_$index]
  if { $category eq "NULL" } {
    error "route ECO check: the rule checker wrote no marker category for box $index"
  }
  incr markers [$category getMarkerCount]
  puts "ROUTE ECO CHECK: box $index ($box): [$category getMarkerCount] markers"
  incr index
}
puts "ROUTE ECO CHECK: $markers markers in $index boxes in [expr { [clock seconds] - $start }] s"
