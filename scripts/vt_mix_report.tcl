foreach name {VT_MIX_DB VT_MIX_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "vt_mix_report: $name is not set"
    exit 1
  }
}
if {![file exists $::env(VT_MIX_DB)]} {
  puts stderr "vt_mix_report: no database $::env(VT_MIX_DB)"
  exit 1
}
set slvt_max [expr {[info exists ::env(VT_MIX_SLVT_MAX)] ? $::env(VT_MIX_SLVT_MAX) : 28.0}]
set rvt_min [expr {[info exists ::env(VT_MIX_RVT_MIN)] ? $::env(VT_MIX_RVT_MIN) : 35.0}]

# LIBRARIES
# Leakage is taken at SS (0.63 V, 100 C), the hot corner. Only the product's
# two flavours are read, so a cell of any other has no Liberty view.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] {
      if {[string match *SIMPLE*250407* $lib]} continue
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(VT_MIX_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# CELLS BY FLAVOUR
# Taps, fillers and decaps are physical only and stay out of every count.
set flavours {RVT SLVT LVT SRAM other}
foreach flavour $flavours {
  set cells($flavour) 0
  set area($flavour) 0.0
  set leakage($flavour) 0.0
}
set unmodelled {}
set macros 0
set macro_leakage 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    set macro_leakage [expr {$macro_leakage + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 2]}]
    continue
  }
  if {![$master isCore]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  switch -regexp -matchvar match -- $name {
    {_ASAP7_75t_R$} { set flavour RVT }
    {_ASAP7_75t_SL$} { set flavour SLVT }
    {_ASAP7_75t_L$} { set flavour LVT }
    {_ASAP7_75t_SRAM$} { set flavour SRAM }
    default { set flavour other }
  }
  incr cells($flavour)
  set area($flavour) [expr {$area($flavour) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[get_lib_cells -quiet */$name] eq ""} {
    lappend unmodelled $name
    continue
  }
  set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
  set leakage($flavour) [expr {$leakage($flavour) + [lindex $power 2]}]
}
set total 0
set total_area 0.0
set total_leakage 0.0
foreach flavour $flavours {
  incr total $cells($flavour)
  set total_area [expr {$total_area + $area($flavour)}]
  set total_leakage [expr {$total_leakage + $leakage($flavour)}]
}
if {$total == 0} {
  puts stderr "vt_mix_report: no standard cells in $::env(VT_MIX_DB)"
  exit 1
}

# REPORT
proc share {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}
set lines {}
lappend lines "Vt mix of [$block getName] in $::env(VT_MIX_DB)"
lappend lines "Leakage at SS, 0.63 V, 100 C"
lappend lines ""
lappend lines [format "%-6s %9s %7s %12s %7s %13s %7s" flavour cells share "area um2" share "leakage uW" share]
foreach flavour $flavours {
  lappend lines [format "%-6s %9d %6.2f%% %12.2f %6.2f%% %13.3f %6.2f%%" $flavour $cells($flavour) \
    [share $cells($flavour) $total] $area($flavour) [share $area($flavour) $total_area] \
    [expr {$leakage($flavour) * 1e6}] [share $leakage($flavour) $total_leakage]]
}
lappend lines [format "%-6s %9d %7s %12.2f %7s %13.3f" total $total "" $total_area "" [expr {$total_leakage * 1e6}]]
lappend lines [format "%-6s %9d %7s %12s %7s %13.3f" macros $macros "" "" "" [expr {$macro_leakage * 1e6}]]
lappend lines ""

# CHECKS
# The product takes RVT and SLVT cells only.
set failed 0
set slvt_pct [share $cells(SLVT) $total]
set rvt_pct [share $cells(RVT) $total]
set checks {}
lappend checks [list [expr {$slvt_pct <= $slvt_max}] slvt_share [format "SLVT %.2f%% of standard cells (at most %.0f%%)" $slvt_pct $slvt_max]]
lappend checks [list [expr {$rvt_pct >= $rvt_min}] rvt_share [format "RVT %.2f%% of standard cells (at least %.0f%%)" $rvt_pct $rvt_min]]
set foreign [expr {$cells(LVT) + $cells(SRAM) + $cells(other)}]
lappend checks [list [expr {$foreign == 0}] flavours [format "%d cells of neither RVT nor SLVT (LVT %d, SRAM %d, other %d)" \
  $foreign $cells(LVT) $cells(SRAM) $cells(other)]]
lappend checks [list [expr {[llength $unmodelled] == 0}] leakage_views \
  "[llength $unmodelled] standard cells without a Liberty view at SS[expr {[llength $unmodelled] ? ", such as [lindex $unmodelled 0]" : ""}]"]

# Leakage against another database's report from this script.
if {[info exists ::env(VT_MIX_BEFORE)] && $::env(VT_MIX_BEFORE) ne ""} {
  set before ""
  if {[file exists $::env(VT_MIX_BEFORE)]} {
    set in [open $::env(VT_MIX_BEFORE)]
    regexp {"std_leakage_uw": ([0-9.eE+-]+)} [read $in] -> before
    close $in
  }
  if {$before eq ""} {
    lappend checks [list 0 leakage_recovered "no std_leakage_uw in $::env(VT_MIX_BEFORE)"]
  } else {
    set after [expr {$total_leakage * 1e6}]
    lappend checks [list [expr {$after <= $before}] leakage_recovered \
      [format "standard-cell leakage at SS %.3f uW before, %.3f uW after (%+.1f%%)" $before $after [share [expr {$after - $before}] $before]]]
  }
}
foreach check $checks {
  lassign $check ok name text
  lappend lines [format "%-5s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr failed
  }
}

file mkdir [file dirname $::env(VT_MIX_OUT)]
set out [open $::env(VT_MIX_OUT).txt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]

set figures [list database "\"$::env(VT_MIX_DB)\"" std_cells $total std_cell_area_um2 [format %.2f $total_area] \
  std_leakage_uw [format %.4f [expr {$total_leakage * 1e6}]] macro_leakage_uw [format %.4f [expr {$macro_leakage * 1e6}]]]
foreach flavour $flavours {
  set key [string tolower $flavour]
  lappend figures ${key}_cells $cells($flavour) ${key}_pct [format %.2f [share $cells($flavour) $total]] \
    ${key}_area_um2 [format %.2f $area($flavour)] ${key}_leakage_uw [format %.4f [expr {$leakage($flavour) * 1e6}]]
}
set entries {}
foreach {key value} $figures {
  lappend entries "  \"$key\": $value"
}
set out [open $::env(VT_MIX_OUT).json w]
puts $out "\{\n[join $entries ",\n"]\n\}"
close $out

if {$failed} {
  puts stderr "vt_mix_report: $failed of [llength $checks] checks failed"
  exit 1
}
