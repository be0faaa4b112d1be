# One mode at one corner. With several corners loaded in one session the
# delays of the corners mix, so each view has a session of its own, which
# takes its commands from the recovery script on standard input.
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set process [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set hold_target $::env(ECO_HOLD_TARGET_PS)

# Slack that moves by less than this between two reports is not counted as
# a loss. A swapped register's clock pin loads its leaf net a little
# differently, which moved the arrival at its neighbours, and with it paths
# that hold no swapped cell, by up to 0.2 ps on the tree-stage test copy.
set tolerance 0.5

# LIBRARIES
suppress_message STA 1212
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*] {
      if {[string match *SIMPLE*250407* $lib]} continue
      read_liberty $lib
    }
  }
}
if {$corner eq "slow"} {
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
} else {
  read_liberty $::env(ECO_FAST_SRAM_LIB)
}

# DESIGN
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# "placement" stands in for extracted parasitics on a database that is not
# routed yet; the estimate is redone after every change of masters.
set parasitics $::env(ECO_PARASITICS)
if {$parasitics eq "placement"} {
  set ::env(PLATFORM_DIR) $platform
  source $::env(FLOW_ROOT)/flow/parasitics.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# CONSTRAINTS
if {$::env(ECO_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(ECO_SDC)
if {$::env(ECO_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# CLOCK GATES IN SHIFT
# scan_mode holds every ICG's SE at 1 in shift, and OpenSTA then passes no
# rising edge through the gate, which would leave the registers behind it
# (search.search_data among them) untimed here while sign-off times them.
# A case of 0 on the SE pins themselves lets the clock through; the gate's
# delay does not depend on which enable holds it open.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
}

# SLEW LIMIT
# Tighter than Liberty's 320 ps by the flow's final-stage margin
# (eco/vt_recovery.tcl); a pin that a swap takes above it is a violation.
set_max_transition $::env(ECO_SLEW_LIMIT_PS) [current_design]

proc number {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  return 1e9
}

proc write_lines {path lines} {
  set out [open $path w]
  foreach line $lines {
    puts $out $line
  }
  close $out
}

proc read_table {path} {
  set table [dict create]
  if {[file exists $path]} {
    set in [open $path]
    while {[gets $in line] >= 0} {
      dict set table [lindex $line 0] [lindex $line 1]
    }
    close $in
  }
  return $table
}

# CLOCK NETWORK
# Every cell between a clock port and the clock pins of the registers and
# macros, found by following the nets forward from the ports. The timer's
# is_clock property did not mark the tree's buffers, and swapping them moved
# clock arrivals under paths that held no swapped cell.
proc clock_network_cells {} {
  global block
  set cells [dict create]
  set pending {}
  foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $cells
}
set ::clock_cells [clock_network_cells]
puts "ECO view: [dict size $::clock_cells] cells on the clock network stay as they are"

# SWAPS
# The file holds every instance that is to be RVT. Instances that left the
# list go back to SLVT, so a session can start from any list.
set swapped [dict create]
proc apply_swaps {path} {
  global swapped block db parasitics
  set wanted [dict create]
  set in [open $path]
  while {[gets $in name] >= 0} {
    if {$name ne ""} {
      dict set wanted $name 1
    }
  }
  close $in
  set changes 0
  foreach name [dict keys $wanted] {
    if {[dict exists $swapped $name]} continue
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {_SL$} [$master getName] _R]]
    $inst swapMaster $twin
    dict set swapped $name 1
    incr changes
  }
  foreach name [dict keys $swapped] {
    if {[dict exists $wanted $name]} continue
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {_R$} [$master getName] _SL]]
    $inst swapMaster $twin
    dict unset swapped $name
    incr changes
  }
  if {$parasitics eq "placement" && $changes > 0} {
    estimate_parasitics -placement
  }
  puts "ECO view: $changes masters changed, [dict size $swapped] instances on RVT"
}

# PATHS
# The data part of a path runs from its endpoint back to the launching
# clock pin. A swapped instance can cost the path its slack from three
# places, which are returned apart: on the path, loading one of its nets,
# or driving another input of one of its cells. The last counts because a
# pin's slew is the worst over all arcs into the cell, so a slower side
# input slows the path's own arc out of the next cell.
# The swap lists hold the database's names, in which brackets are escaped;
# the timer gives them plain.
proc db_name {instance} {
  return [[sta::sta_to_db_inst $instance] getName]
}

proc touching {path_end} {
  global swapped
  set on_path [dict create]
  set loading [dict create]
  set side [dict create]
  set path_pins [dict create]
  set pins {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin is_clock]} {
      break
    }
    lappend pins $pin
    dict set path_pins [get_full_name $pin] 1
  }
  foreach pin $pins {
    set name [db_name [$pin instance]]
    if {[dict exists $swapped $name]} {
      dict set on_path $name 1
    }
    if {[$pin is_driver]} {
      set inputs [[$pin instance] pin_iterator]
      while {[$inputs has_next]} {
        set input [$inputs next]
        if {![$input is_load] || [dict exists $path_pins [get_full_name $input]]} continue
        set others [$input connected_pin_iterator]
        while {[$others has_next]} {
          set other [$others next]
          if {[$other is_driver] && ![$other is_top_level_port]} {
            set driver [db_name [$other instance]]
            if {[dict exists $swapped $driver]} {
              dict set side $driver 1
            }
          }
        }
        $others finish
      }
      $inputs finish
    }
    if {[$pin is_load]} {
      set others [$pin connected_pin_iterator]
      while {[$others has_next]} {
        set other [$others next]
        if {[$other is_load] && ![$other is_top_level_port]} {
          set name [db_name [$other instance]]
          if {[dict exists $swapped $name]} {
            dict set loading $name 1
          }
        }
      }
      $others finish
    }
  }
  foreach name [dict keys $on_path] {
    dict unset loading $name
    dict unset side $name
  }
  foreach name [dict keys $loading] {
    dict unset side $name
  }
  return [list [dict keys $on_path] [dict keys $loading] [dict keys $side]]
}

proc endpoint_slacks {delay margin} {
  set slacks [dict create]
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
      dict set ends $name $path_end
    }
  }
  return [list $slacks $ends]
}

# Pins over their slew or capacitance limit.
proc limit_violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

# A pin over its limit is charged to the swapped cells on its net: the pin's
# own cell and the net's driver. An output port has no cell of its own, and
# its net's driver is the culprit; left out, a port over the limit had no
# swap to take back and its whole batch was dropped.
proc limit_culprits {pin} {
  global swapped
  set found {}
  set object [sta::find_pin $pin]
  if {$object eq "NULL" || $object eq ""} {
    return $found
  }
  set others [$object connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_top_level_port]} continue
    set name [db_name [$other instance]]
    if {[dict exists $swapped $name] && ($other eq $object || [$other is_driver])} {
      lappend found $name
    }
  }
  $others finish
  return [lsort -unique $found]
}

# REPORT
# The first report of a session with no swaps is the baseline against
# which every later one is judged. A path fails when its slack falls below
# the margin, or below its baseline if that was already less.
proc report_view {dir} {
  global block swapped setup_margin hold_margin
  file mkdir $dir
  set base $::env(ECO_BASE)
  file mkdir $base
  set first [expr {![file exists $base/setup.tsv]}]

  set violations {}
  set counts [dict create]
  foreach {kind delay margin} [list setup max $setup_margin hold min $hold_margin] {
    lassign [endpoint_slacks $delay $margin] slacks ends
    dict set counts ${kind}_below_margin [dict size $slacks]
    if {$first} {
      set lines {}
      dict for {name slack} $slacks {
        lappend lines [list $name [format %.3f $slack]]
      }
      write_lines $base/$kind.tsv $lines
      continue
    }
    set baseline [read_table $base/$kind.tsv]
    dict for {name slack} $slacks {
      set floor $margin
      if {[dict exists $baseline $name]} {
        set floor [expr {min($margin, [dict get $baseline $name])}]
      }
      set limit [expr {$floor - $::tolerance}]
      if {$kind eq "hold" && $floor >= $::hold_target} {
        set limit [expr {max($limit, $::hold_target)}]
      }
      if {$slack < $limit} {
        lappend violations [list $kind $name [format %.3f $slack] [format %.3f $floor] \
                              {*}[touching [dict get $ends $name]]]
      }
    }
  }

  foreach check {max_slew max_capacitance} {
    set pins [limit_violators $check]
    dict set counts ${check}_pins [llength $pins]
    if {$first} {
      write_lines $base/$check.tsv $pins
      continue
    }
    set baseline [read_table $base/$check.tsv]
    foreach pin $pins {
      if {![dict exists $baseline $pin]} {
        lappend violations [list $check $pin 0 0 [limit_culprits $pin] {} {}]
      }
    }
  }
  write_lines $dir/violations.tsv $violations

  # CANDIDATES
  # SLVT cells off the clock network, with the worst setup and hold slack
  # through their outputs. Clock gates and every cell that drives a clock
  # net stay as they are.
  set candidates {}
  set slvt 0
  set rvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[string match *_ASAP7_75t_R $master]} {
      incr rvt
      continue
    }
    if {![string match *_ASAP7_75t_SL $master]} continue
    incr slvt
    set name [$inst getName]
    if {[dict exists $::clock_cells $name]} continue
    set setup 1e9
    set hold 1e9
    set pins [[sta::find_instance $name] pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_driver]} continue
      set setup [expr {min($setup, [number [get_property $pin slack_max]])}]
      set hold [expr {min($hold, [number [get_property $pin slack_min]])}]
    }
    $pins finish
    lappend candidates [list $name [format %.3f $setup] [format %.3f $hold]]
  }
  write_lines $dir/candidates.tsv $candidates

  # SUMMARY
  set power [sta::design_power [sta::cmd_scene]]
  set summary [list \
    setup_wns_ps [format %.2f [sta::worst_slack -max]] \
    setup_tns_ns [format %.3f [expr {[sta::total_negative_slack -max] / 1000.0}]] \
    hold_wns_ps [format %.2f [sta::worst_slack -min]] \
    hold_tns_ns [format %.3f [expr {[sta::total_negative_slack -min] / 1000.0}]] \
    leakage_mw [format %.4f [expr {[lindex $power 2] * 1e3}]] \
    slvt_cells $slvt rvt_cells $rvt swapped [dict size $swapped] \
    violations [llength $violations]]
  set summary [concat $summary $counts]
  set lines {}
  foreach {key value} $summary {
    lappend lines [list $key $value]
  }
  write_lines $dir/summary.tsv $lines
  write_lines $dir/done {}
  puts "ECO view: report in $dir"
}

# COMMANDS
while {[gets stdin line] >= 0} {
  switch -- [lindex $line 0] {
    apply { apply_swaps [lindex $line 1] }
    report { report_view [lindex $line 1] }
    exit { break }
  }
}
