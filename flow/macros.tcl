source $::env(FLOORPLAN_DIR)/geometry.tcl

# Macros are found by master and by the unit that holds them, and ordered by
# the bank number in their names.
proc bank_key {name} {
  return [lmap number [regexp -all -inline {\d+} $name] {scan $number %d}]
}

proc compare_banks {a b} {
  foreach x [bank_key $a] y [bank_key $b] {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return [string compare $a $b]
}

set banks [dict create staging {} reorder {}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [$inst getName]
  if {[string match "*staging*" $name]} {
    dict lappend banks staging $name
  } elseif {[string match "*reorder*" $name]} {
    dict lappend banks reorder $name
  } else {
    utl::error FLW 902 "Macro $name belongs to neither write staging nor read reorder."
  }
}

# MACRO ROW
foreach slot $macro_slots {
  lassign $slot group index x y orient
  set names [lsort -command compare_banks [dict get $banks $group]]
  if {$index >= [llength $names]} {
    utl::error FLW 903 "No $group bank $index among [llength $names] $group macros."
  }
  set name [lindex $names $index]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  puts "Macro $group $index: $name at $x $y $orient"
}

set placed 0
foreach group {staging reorder} { incr placed [llength [dict get $banks $group]] }
if {$placed != [llength $macro_slots]} {
  utl::error FLW 904 "$placed macros for [llength $macro_slots] slots."
}

# CHANNEL MOUTHS
# Soft blockages keep the placer from filling the north mouth of each pin
# channel, where the read and write data turn towards the logic above.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
foreach channel $macro_channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $unit)}] [expr {round(($y1 - 6.0) * $unit)}] \
    [expr {round($x1 * $unit)}] [expr {round(($y1 + 4.0) * $unit)}]]
  $blockage setSoft
}
