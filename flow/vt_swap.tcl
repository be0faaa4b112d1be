# An SLVT cell of ASAP7 has the footprint, pins and obstructions of its RVT
# twin, and their abstracts differ only in the threshold implant layers, so a
# swap changes no placement and no wire.

proc vt_counts {} {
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

proc vt_report { label } {
  set counts [vt_counts]
  set total [expr { [dict get $counts slvt] + [dict get $counts rvt] + [dict get $counts other] }]
  set share [expr { 100.0 * [dict get $counts slvt] / max($total, 1) }]
  puts [format "VT %-10s setup WNS %.1f ps TNS %.1f ns, hold WNS %.1f ps, SLVT %d (%.1f%%) RVT %d other %d" \
    $label [sta::worst_slack -max] [expr { [sta::total_negative_slack -max] / 1000.0 }] \
    [sta::worst_slack -min] [dict get $counts slvt] $share [dict get $counts rvt] [dict get $counts other]]
  return $share
}

# Instances on the data part of a path. Its pins run from the endpoint back
# to the launching register's clock pin and on through the clock tree, so
# the walk stops at the first clock pin or port.
proc vt_data_instances { path_end } {
  set instances {}
  foreach pin [[$path_end path] pins] {
    if { [$pin is_top_level_port] || [get_property $pin is_clock] } {
      break
    }
    lappend instances [$pin instance]
  }
  return $instances
}

# Hold slack of every endpoint below the guard, by full name. The scan
# links and the reset pins' removal are timed as in the hold repairs
# (flow/hold.tcl), since sign-off times them.
proc vt_hold_below { guard } {
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay min -sort_by_slack -slack_max $guard \
                      -group_path_count 100000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [$path_end pin]] [list [$path_end slack] [vt_data_instances $path_end]]
  }
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
  set_case_analysis 0 [get_ports scan_en]
  return $slacks
}

# SWAP PASSES
# Each pass takes the worst path to every setup endpoint below the target
# slack and moves its RVT cells to SLVT. Clock gates stay as they are, since their delay is part
# of the tree's balance. With check_hold set, a swap on the data path of an
# endpoint that then falls below the hold guard, and below its slack before
# the pass, is taken back.
proc vt_swap_passes { target slvt_cap passes check_hold { hold_guard 0.0 } } {
  set swapped_total 0
  vt_report before
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set hold_before [dict create]
    if { $check_hold } {
      set hold_before [vt_hold_below $hold_guard]
    }
    set swapped [dict create]
    foreach path_end [find_timing_paths -path_delay max -sort_by_slack -slack_max $target \
                        -group_path_count 50000 -endpoint_path_count 1] {
      foreach inst [vt_data_instances $path_end] {
        set name [get_full_name $inst]
        if { [dict exists $swapped $name] } {
          continue
        }
        set cell [get_name [get_lib_cells -of_objects $inst]]
        if { ![string match *_ASAP7_75t_R $cell] || [string match ICG* $cell] } {
          continue
        }
        set twin [get_lib_cells -quiet */[string range $cell 0 end-1]SL]
        if { [llength $twin] == 0 } {
          continue
        }
        replace_cell $inst [lindex $twin 0]
        dict set swapped $name $cell
      }
    }
    set taken_back 0
    if { $check_hold && [dict size $swapped] } {
      dict for { endpoint entry } [vt_hold_below $hold_guard] {
        lassign $entry slack instances
        if { [dict exists $hold_before $endpoint] && $slack >= [lindex [dict get $hold_before $endpoint] 0] } {
          continue
        }
        foreach inst $instances {
          set name [get_full_name $inst]
          if { ![dict exists $swapped $name] } {
            continue
          }
          replace_cell $inst [lindex [get_lib_cells */[dict get $swapped $name]] 0]
          dict unset swapped $name
          incr taken_back
        }
      }
    }
    incr swapped_total [dict size $swapped]
    set share [vt_report "pass $pass"]
    puts "VT pass $pass: [dict size $swapped] swaps kept, $taken_back taken back for hold"
    if { [dict size $swapped] == 0 || $share > $slvt_cap } {
      break
    }
  }
  puts "VT swapped $swapped_total instances from RVT to SLVT"
  return $swapped_total
}
