foreach name {FIGURES_DB FIGURES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "block_figures: $name is not set"
    exit 1
  }
}
if {![file exists $::env(FIGURES_DB)]} {
  puts stderr "block_figures: no database $::env(FIGURES_DB)"
  exit 1
}
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE AREA
# The core is L-shaped, so its bounding box overstates it by the notch.
set points [[$block getCoreAreaPolygon] getPoints]
set doubled 0
set count [$points size]
for {set i 0} {$i < $count} {incr i} {
  set here [$points get $i]
  set next [$points get [expr {($i + 1) % $count}]]
  set doubled [expr {$doubled + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
}
set core_area [expr {abs($doubled) / 2.0 / $dbu / $dbu}]
set box [$block getCoreArea]
set box_area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts stderr "block_figures: the core area is empty"
  exit 1
}

# CELLS
# Taps, fillers and decaps are physical only and stay out of every count.
set cells 0
set placed 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set flavours [dict create R 0 L 0 SL 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[$inst isPlaced]} { incr placed }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
  }
}
if {$cells == 0} {
  puts stderr "block_figures: no standard cells in $::env(FIGURES_DB)"
  exit 1
}

proc share {part whole} {
  return [format %.2f [expr {100.0 * $part / $whole}]]
}

# FIGURES
set figures [list \
  database "\"$::env(FIGURES_DB)\"" \
  design "\"[$block getName]\"" \
  std_cells $cells \
  placed_std_cells $placed \
  std_cell_area_um2 [format %.2f $cell_area] \
  macros $macros \
  macro_area_um2 [format %.2f $macro_area] \
  core_box_area_um2 [format %.2f $box_area] \
  core_area_um2 [format %.2f $core_area] \
  utilization_pct [share [expr {$cell_area + $macro_area}] $core_area] \
  rvt_cells [dict get $flavours R] \
  lvt_cells [dict get $flavours L] \
  slvt_cells [dict get $flavours SL] \
  other_cells [dict get $flavours other] \
  rvt_pct [share [dict get $flavours R] $cells] \
  lvt_pct [share [dict get $flavours L] $cells] \
  slvt_pct [share [dict get $flavours SL] $cells]]

set lines {}
foreach {key value} $figures {
  lappend lines "  \"$key\": $value"
}
set out [open $::env(FIGURES_OUT) w]
puts $out "\{\n[join $lines ",\n"]\n\}"
close $out
foreach {key value} $figures {
  puts [format "%-20s %s" $key $value]
}
