# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# POST_DENSITY_FILL_TCL of the final stage. The platform's fill step has no
# density fill rules on this kit: it loads the routed database, copies it to
# 6_1_fill.odb and sources this hook, which rewrites 6_1_fill.odb with the
# swapped masters. The final report and the GDS are made from it.
#
# An SLVT cell of ASAP7 has the footprint, pins and obstructions of its RVT
# twin; their abstracts differ only in the threshold implant layers. Swapping
# the master of a routed instance therefore changes no wire, and the routed
# database needs no new routing.
#
# The swaps are made here rather than by repair_timing -sequence vt_swap,
# which crashes on a routed database (a segmentation fault in the global
# router's callback on swapMaster, seen with this build of OpenROAD).
set_propagated_clock [all_clocks]

# PARASITICS
# From flow/eco_extract.tcl, run on the routed database before this step.
read_spef $::env(RESULTS_DIR)/5_eco.spef

proc eco_vt_counts {} {
  set counts [dict create slvt 0 rvt 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" } {
      continue
    }
    set name [$master getName]
    if { [string match *_SL $name] } {
      dict incr counts slvt
    } elseif { [string match *_R $name] } {
      dict incr counts rvt
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc eco_report { label } {
  set counts [eco_vt_counts]
  set total [expr { [dict get $counts slvt] + [dict get $counts rvt] + [dict get $counts other] }]
  set share [expr { 100.0 * [dict get $counts slvt] / max($total, 1) }]
  puts [format "ECO %-8s setup WNS %.1f ps TNS %.1f ns, hold WNS %.1f ps, SLVT %d (%.1f%%) RVT %d other %d" \
    $label [sta::worst_slack -max] [expr { [sta::total_negative_slack -max] / 1000.0 }] \
    [sta::worst_slack -min] [dict get $counts slvt] $share [dict get $counts rvt] [dict get $counts other]]
  return $share
}

# Instances on the data part of a path. Its pins run from the endpoint back
# to the launching register's clock pin and on through the clock tree, so
# the walk stops at the first clock pin or port.
proc eco_data_instances { path_end } {
  set instances {}
  foreach pin [[$path_end path] pins] {
    if { [$pin is_top_level_port] || [get_property $pin is_clock] } {
      break
    }
    lappend instances [$pin instance]
  }
  return $instances
}

# SWAP PASSES
# Each pass takes the worst path to every failing setup endpoint and moves
# its RVT cells to SLVT. Clock gates stay as they are, since their delay is
# part of the tree's balance.
set eco_slvt_cap 25.0
set eco_swapped 0
eco_report before
for { set pass 1 } { $pass <= 6 } { incr pass } {
  set swaps 0
  set seen [dict create]
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack -slack_max 0 \
                      -group_path_count 50000 -endpoint_path_count 1] {
    foreach inst [eco_data_instances $path_end] {
      set name [get_full_name $inst]
      if { [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      set cell [get_name [get_lib_cells -of_objects $inst]]
      if { ![string match *_ASAP7_75t_R $cell] || [string match ICG* $cell] } {
        continue
      }
      set twin [get_lib_cells -quiet */[string range $cell 0 end-1]SL]
      if { [llength $twin] == 0 } {
        continue
      }
      replace_cell $inst [lindex $twin 0]
      incr swaps
    }
  }
  incr eco_swapped $swaps
  set share [eco_report "pass $pass"]
  if { $swaps == 0 || $share > $eco_slvt_cap } {
    break
  }
}
puts "ECO swapped $eco_swapped instances from RVT to SLVT"
eco_report after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# NOTCH OBSTRUCTIONS
# The notch of the L-shaped die is held by system obstructions on every
# layer, which the final report's clean-up before writing the DEF cannot
# delete (ODB-1111). They are handed over as ordinary obstructions; the
# die's polygon still bounds the block.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [$obstruction isSystemReserved] } {
    $obstruction setIsSystemReserved 0
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
