foreach name {CLOCK_DB CLOCK_SDC CLOCK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "clock_figures: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CLOCK_DB)]} {
  puts stderr "clock_figures: no database $::env(CLOCK_DB)"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7

# CORNER
# The slow corner unless CLOCK_CORNER is FF; the checks judge skew at SS.
set process [expr {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) eq "FF" ? "FF" : "SS"}]
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*] {
      if {[string match *SIMPLE*250407* $lib]} continue
      read_liberty $lib
    }
  }
}
if {$process eq "FF" && [info exists ::env(CLOCK_FAST_SRAM_LIB)]} {
  read_liberty $::env(CLOCK_FAST_SRAM_LIB)
} else {
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
}
read_db $::env(CLOCK_DB)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    puts stderr "clock_figures: no parasitics $::env(CLOCK_SPEF)"
    exit 1
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  set ::env(PLATFORM_DIR) $platform
  source $::env(FLOW_ROOT)/flow/parasitics.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# INSERTION DELAY AND SKEW
# Latency is the rising clock arrival at each register and macro clock pin,
# from the clock port, at the slow corner.
set lines {}
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    puts stderr "clock_figures: no clocked pins on $clock"
    exit 1
  }
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set sum 0.0
  foreach value $arrivals { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $arrivals]}]
  lappend lines "  \"${clock}_sinks\": [llength $arrivals]"
  lappend lines "  \"${clock}_latency_min_ps\": [format %.1f $low]"
  lappend lines "  \"${clock}_latency_mean_ps\": [format %.1f $mean]"
  lappend lines "  \"${clock}_latency_max_ps\": [format %.1f $high]"
  lappend lines "  \"${clock}_skew_ps\": [format %.1f [expr {$high - $low}]]"
  puts [format "%-9s sinks %6d  latency min %6.1f mean %6.1f max %6.1f ps  skew %6.1f ps" \
    $clock [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}
lappend lines "  \"parasitics\": \"$parasitics\""
set out [open $::env(CLOCK_OUT) w]
puts $out "\{\n[join $lines ",\n"]\n\}"
close $out
