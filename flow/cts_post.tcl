set block [ord::get_db_block]

# SRAM CLOCKS
# Each SRAM joins the leaf of its own clock's tree whose buffer is nearest to
# its clock pin, so that it is clocked with the flops around it.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set drives_register 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[$term getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set drives_register 1
      } elseif {[string match BUF* [$master getName]] || [string match CLKBUF* [$master getName]]} {
        set output [[$term getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
    if {$drives_register} { lappend leaves $net }
  }
  return $leaves
}

proc driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}

foreach entry $::sram_clocks {
  lassign $entry inst root_name
  set root [$block findNet $root_name]
  set leaves [leaf_nets $root]
  if {![llength $leaves]} {
    utl::error FLW 931 "No register tree below $root_name for [$inst getName]."
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [driver_location $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect $best
  puts "Clock tree: [$inst getName] on [$best getName]"
}

# TIMING REPAIR
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(IBECC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Every input port has a minimum delay of 0 at the mean clock arrival, and
# every chain link is a flop-to-flop wire, so hold repair needs more buffers
# than the stock cap of a fifth of the instances. The platform's delay cells
# (HB*, barred by its *xp* pattern) are freed for it, which takes fewer cells.
unset_dont_use [get_lib_cells */HB*]
# Only hold is repaired here. Most setup misses are long RTL paths. Setup
# repair ran for 40 minutes on 10% of the failing endpoints, and was still
# running on 1% of them, while the worst slack stayed on a clock gate's enable.
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
