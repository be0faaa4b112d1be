source $::env(FLOORPLAN_DIR)/geometry.tcl

# PORT PINS
foreach place $pin_places {
  lassign $place name layer x y length width
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $length $width]
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 901 "Ports without a pin: [lrange $unplaced 0 9]"
}
