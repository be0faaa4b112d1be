set block [ord::get_db_block]

# CLOCK NETS BELOW EACH ROOT
# Leaves drive registers only, beside the tree builder's dummy loads, which
# have no output net. A net that drives both buffers and registers
# is left by the tree builder now and then, and clocks its registers one or
# two buffer stages early.
proc clock_nets_below {root} {
  set leaves {}
  set mixed {}
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    set buffers 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[$term getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      } elseif {[string match BUF* [$master getName]] || [string match CLKBUF* [$master getName]]} {
        set output [[[$term getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          incr buffers
          lappend pending $output
        }
      }
    }
    if {$registers && $buffers} {
      lappend mixed $net
    } elseif {$registers} {
      lappend leaves $net
    }
  }
  return [list $leaves $mixed]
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

proc nearest_net {nets x y} {
  set best ""
  set best_distance 0
  foreach net $nets {
    lassign [driver_location $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# STRAY REGISTERS
# Registers on a mixed net move to the nearest leaf of the same root, so that
# they are clocked with the flops around them.
set roots {}
foreach entry $::sram_clocks {
  lappend roots [lindex $entry 1]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
set moved 0
foreach root_name [lsort -unique $roots] {
  lassign [clock_nets_below [$block findNet $root_name]] leaves mixed
  if {![llength $leaves]} continue
  foreach net $mixed {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[$term getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} continue
      lassign [[$term getInst] getLocation] x y
      set leaf [nearest_net $leaves $x $y]
      $term disconnect
      $term connect $leaf
      incr moved
    }
  }
}
puts "Clock tree: $moved registers moved from mixed nets to leaves."

# SRAM CLOCKS
# Each SRAM gets a clock buffer of its own, driven from the net two levels
# above the leaf nearest to its clock pin. Hung on the leaf itself, its pin
# load made that leaf's flops the latest of the tree, and one level above it
# the macro's pin and wire still put it 45 to 60 ps after the mean.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
foreach entry $::sram_clocks {
  lassign $entry inst root_name
  lassign [clock_nets_below [$block findNet $root_name]] leaves mixed
  if {![llength $leaves]} {
    utl::error FLW 931 "No register tree below $root_name for [$inst getName]."
  }
  set box [[$inst findITerm clk] getBBox]
  set leaf [nearest_net $leaves [$box xMin] [$box yMin]]
  set parent $leaf
  for {set level 0} {$level < 2} {incr level} {
    foreach term [$parent getITerms] {
      if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        set parent [[[$term getInst] findITerm A] getNet]
        break
      }
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer "[$inst getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Clock tree: [$inst getName] on [$parent getName] through [$buffer getName]"
}

# CLOCK BALANCE
# Registers far from their leaf buffer get one beside them, and the port
# registers are brought toward their mean arrival (flow/clock_balance.tcl;
# specification, Clocks, Port registers). Arrivals are read on placement
# estimates at the slow corner, with the constraints read as for repair.
source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_tree_built 1
read_sdc $::env(IBECC_SDC)
set_propagated_clock [all_clocks]
split_distant_registers 45.0
estimate_parasitics -placement
set ports [port_registers]
set arrivals [register_arrivals clk]
set mean [arrival_figures "as built" $arrivals $ports]
delay_early_gates $arrivals $ports $mean 15.0
estimate_parasitics -placement
set arrivals [register_arrivals clk]
set mean [arrival_figures "early gates delayed" $arrivals $ports]
relocate_late_parents $arrivals $ports $mean 20.0
estimate_parasitics -placement
set arrivals [register_arrivals clk]
set mean [arrival_figures "late parents moved" $arrivals $ports]
relocate_late_grandparents $arrivals $ports $mean 15.0
# The moved and new buffers are legalized before the repairs below, which
# otherwise see them where they overlap other cells: legalized only after the
# hold repair, they took the closure trial's hold from +10.0 to -1.8 ps.
detailed_placement
estimate_parasitics -placement
arrival_figures "balanced" [register_arrivals clk] $ports

# TIMING REPAIR
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree is final.
read_sdc $::env(IBECC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP
# Hold repair adds no delay on a path that still fails setup, so setup is
# closed first. Vt swaps take the worst path of each failing endpoint; sizing
# and buffering at this size held earlier repairs for the better part of an
# hour on long RTL paths. The cap keeps room for the final stage's swaps.
source [file join [file dirname [info script]] vt_swap.tcl]
vt_swap_passes 0.0 12.0 4 0
# The swaps leave the resizer's parasitics stale (EST-0104).
estimate_parasitics -placement

# HOLD
source [file join [file dirname [info script]] hold.tcl]
repair_hold $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
vt_report "tree stage"
report_worst_slack -max
report_worst_slack -min
report_tns
write_hold_slacks $::env(REPORTS_DIR)/4_hold_slacks.tsv
