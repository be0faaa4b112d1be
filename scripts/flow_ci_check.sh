#!/usr/bin/env bash
# Usage: scripts/flow_ci_check.sh PLACED.odb
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro placement or an unconnected supply, in every mode's SDC.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
constraints=${CHECK_CONSTRAINTS:-$root/constraints}
database=${1:?placed database}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
openroad=${OPENROAD_EXE:-openroad}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

if [[ ! -s $database ]]; then
  echo "flow check: FAIL: no database at $database"
  exit 1
fi

cat > "$work/check.tcl" <<'EOF'
set platform $::env(CHECK_PLATFORM)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(CHECK_DATABASE)

# CONSTRAINTS
puts "CHECK SDC BEGIN"
read_sdc $::env(CHECK_SDC)
puts "CHECK SDC END"

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode the gated registers would read as unclocked. For this check the
# test enables are released; sign-off times those registers itself.
if {$::env(CHECK_MODE) eq "shift"} {
  set gates [get_cells -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    puts "CHECK: [llength $gates] clock gates taken as open in shift"
  }
}

with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
# The released test enables above differ from their propagated value by design.
set setup_report [join [lsearch -all -inline -not -regexp [split $setup_report "\n"] {STA-1521\].*/SE\.$}] "\n"]
if {[string trim $setup_report] ne ""} {
  puts "CHECK FAIL: check_setup is not clean"
  puts $setup_report
}
with_output_to_variable unconstrained_report {
  report_checks -unconstrained -path_delay max -group_path_count 1 -unique_paths_to_endpoint \
    -format end
}
if {[regexp {unconstrained} $unconstrained_report]} {
  puts "CHECK FAIL: unconstrained paths"
  puts $unconstrained_report
}

if {$::env(CHECK_LAYOUT)} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]

  # MACROS
  # An axis-aligned box lies inside the L-shaped die when its four corners do.
  proc inside_polygon {x y points} {
    set inside 0
    set count [llength $points]
    for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
      lassign [lindex $points $i] xi yi
      lassign [lindex $points $j] xj yj
      if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / double($yj - $yi) + $xi} {
        set inside [expr {!$inside}]
      }
    }
    return $inside
  }
  set die {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend die [list [$point getX] [$point getY]]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "CHECK FAIL: macro $name is [$macro getPlacementStatus], not fixed"
    }
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMax]] {
      set edge_x [expr {$x == [$box xMax] ? $x - 1 : $x + 1}]
      set edge_y [expr {$y == [$box yMax] ? $y - 1 : $y + 1}]
      if {![inside_polygon $edge_x $edge_y $die]} {
        puts "CHECK FAIL: macro $name reaches outside the die at ($x, $y)"
      }
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "CHECK FAIL: macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < $name} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        puts "CHECK FAIL: macros $name and [$other getName] overlap"
      }
    }
    foreach row [$block getRows] {
      set them [$row getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        puts "CHECK FAIL: row [$row getName] runs under macro $name"
      }
    }
  }
  puts "CHECK: [llength $macros] macros checked"

  # SUPPLIES
  # Cells added since the last global_connect (port buffers in placement)
  # are joined by the rules stored in the database; whatever they leave open fails.
  global_connect
  set open 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { puts "CHECK FAIL: [$inst getName]/[[$term getMTerm] getName] is not on a $type net" }
      }
    }
  }
  if {$open} { puts "CHECK FAIL: $open supply pins left unconnected by global_connect" }
  # Standard cells are not on their rows before legalization, so the grid is
  # checked with its macros only.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      puts "CHECK FAIL: check_power_grid on $net: $message"
    }
  }
}
EOF

for mode in func shift; do
  log=$work/$mode.log
  CHECK_PLATFORM=$platform CHECK_DATABASE=$database CHECK_SDC=$constraints/$mode.sdc CHECK_MODE=$mode \
    CHECK_LAYOUT=$([[ $mode == func ]] && echo 1 || echo 0) \
    "$openroad" -no_init -exit "$work/check.tcl" > "$log" 2>&1
  status=$?
  if (( status != 0 )); then
    echo "flow check: FAIL: openroad stopped with status $status in $mode"
    tail -20 "$log"
    failed=1
    continue
  fi
  if ! grep -q "CHECK SDC END" "$log"; then
    echo "flow check: FAIL: $mode.sdc was not read to its end"
    failed=1
  fi
  # Any warning while the SDC is read, such as a name that matches nothing, fails.
  warnings=$(sed -n '/^CHECK SDC BEGIN/,/^CHECK SDC END/p' "$log" | grep -E '^\[(WARNING|ERROR)|^(Warning|Error):' || true)
  if [[ -n $warnings ]]; then
    echo "flow check: FAIL: $mode.sdc reads with warnings"
    echo "$warnings" | head -20
    failed=1
  fi
  if grep -q '^CHECK FAIL' "$log"; then
    grep -A12 '^CHECK FAIL' "$log" | head -60
    failed=1
  fi
  grep '^CHECK:' "$log" || true
  echo "flow check: $mode done"
done

if (( failed )); then
  echo "flow check: FAIL"
  exit 1
fi
echo "flow check: PASS"
