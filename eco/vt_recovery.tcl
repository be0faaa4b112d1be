# LEAKAGE RECOVERY ON THE CLOSED DATABASE
# SLVT cells with slack to spare in both modes at SS and FF go back to their
# RVT twins. The twin has the footprint, pins and obstructions of the SLVT
# cell and differs only in the implant layers, so the swap changes no
# placement and no wire. repair_timing is not used: it crashes on a routed
# database (flow/eco.tcl).
set work $::env(ECO_WORK)
set views {{func slow} {func fast} {shift slow} {shift fast}}

# MARGINS
# A path keeps 10 ps of setup slack at both corners, or what it had before
# the ECO where that was less, which covers the difference between these
# sessions, which read one extraction, and the sign-off run, which extracts
# afresh and times each mode and corner on its own. Hold is held to the
# block's target (ECO_HOLD_TARGET_PS): the margin is the target plus the
# 0.5 ps tolerance of eco/vt_timing.tcl, and no endpoint that met the target
# before the ECO may fall below it.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 10}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET_PS)] ? $::env(ECO_HOLD_TARGET_PS) : 6}]
set hold_margin [expr {$hold_target + 0.5}]

# A candidate needs this much setup slack above the margin in every view,
# about what one swap costs a gate at SS.
# A pin's slew stays under Liberty's 320 ps less the 32 ps that the flow's
# final stage keeps (flow/eco.tcl), since a swap back to RVT slows the
# driver; pins already above it before the ECO may not get worse in count.
set slew_limit [expr {[info exists ::env(ECO_SLEW_LIMIT_PS)] ? $::env(ECO_SLEW_LIMIT_PS) : 288}]

set room [expr {[info exists ::env(ECO_ROOM_PS)] ? $::env(ECO_ROOM_PS) : 8}]
set batch_size [expr {[info exists ::env(ECO_BATCH)] ? $::env(ECO_BATCH) : 4000}]
set batch_limit [expr {[info exists ::env(ECO_BATCHES)] ? $::env(ECO_BATCHES) : 12}]
set retries 6

set ::env(ECO_SETUP_MARGIN_PS) $setup_margin
set ::env(ECO_HOLD_MARGIN_PS) $hold_margin
set ::env(ECO_HOLD_TARGET_PS) $hold_target
set ::env(ECO_SLEW_LIMIT_PS) $slew_limit

proc log {text} {
  global work
  puts $text
  set out [open $work/eco.log a]
  puts $out $text
  close $out
}

proc read_rows {path} {
  set rows {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {$line ne ""} {
      lappend rows $line
    }
  }
  close $in
  return $rows
}

proc write_names {path names} {
  set out [open $path w]
  foreach name $names {
    puts $out $name
  }
  close $out
}

# TIMING SESSIONS
# One openroad session a view, each on one thread. With four sessions or
# more allowed, all four stay open for the whole run and read the design,
# libraries and parasitics once. With fewer, each round starts them afresh,
# that many at a time, which keeps the memory down at the cost of the reads.
set session_limit [expr {[info exists ::env(ECO_SESSIONS)] ? $::env(ECO_SESSIONS) : 4}]
set sessions [dict create]
proc open_session {view} {
  global sessions work
  lassign $view mode corner
  set name ${mode}_$corner
  set ::env(ECO_MODE) $mode
  set ::env(ECO_CORNER) $corner
  set ::env(ECO_SDC) $::env(FLOW_ROOT)/constraints/$mode.sdc
  set ::env(ECO_BASE) $work/base/$name
  set channel [open "|openroad -no_init -no_splash -threads 1 -exit $::env(FLOW_ROOT)/eco/vt_timing.tcl >>& $work/logs/$name.log" w]
  fconfigure $channel -buffering line
  dict set sessions $name $channel
  return $name
}

proc session_alive {channel} {
  foreach id [pid $channel] {
    if {![file exists /proc/$id]} {
      return 0
    }
  }
  return 1
}

proc wait_report {name dir} {
  global sessions work
  set channel [dict get $sessions $name]
  while {![file exists $dir/$name/done]} {
    if {![session_alive $channel]} {
      log "ECO: the $name session stopped, see $work/logs/$name.log"
      exit 1
    }
    after 2000
  }
}

proc close_session {name} {
  global sessions
  set channel [dict get $sessions $name]
  puts $channel exit
  close $channel
  dict unset sessions $name
}

# Every session gets the whole list of RVT instances and reports into its
# own folder of the round.
proc time_round {round swapped} {
  global sessions work views session_limit
  set dir $work/rounds/$round
  file mkdir $dir
  write_names $dir/swaps.txt $swapped
  if {$session_limit >= [llength $views]} {
    if {[dict size $sessions] == 0} {
      foreach view $views {
        open_session $view
      }
    }
    dict for {name channel} $sessions {
      puts $channel "apply $dir/swaps.txt"
      puts $channel "report $dir/$name"
    }
    foreach name [dict keys $sessions] {
      wait_report $name $dir
    }
    return $dir
  }
  for {set first 0} {$first < [llength $views]} {incr first $session_limit} {
    set names {}
    foreach view [lrange $views $first [expr {$first + $session_limit - 1}]] {
      set name [open_session $view]
      set channel [dict get $sessions $name]
      puts $channel "apply $dir/swaps.txt"
      puts $channel "report $dir/$name"
      lappend names $name
    }
    foreach name $names {
      wait_report $name $dir
      close_session $name
    }
  }
  return $dir
}

proc read_round {dir} {
  global views
  set result [dict create violations {} candidates {} summary {}]
  foreach view $views {
    set name [join $view _]
    foreach row [read_rows $dir/$name/summary.tsv] {
      dict set result summary $name [lindex $row 0] [lindex $row 1]
    }
    foreach row [read_rows $dir/$name/violations.tsv] {
      dict lappend result violations [linsert $row 0 $name]
    }
    foreach row [read_rows $dir/$name/candidates.tsv] {
      dict set result candidates $name [lindex $row 0] [lindex $row 1]
    }
  }
  return $result
}

proc round_line {label result} {
  set summary [dict get $result summary]
  set parts {}
  foreach name {func_slow func_fast shift_slow shift_fast} {
    lappend parts [format "%s setup %.1f hold %.1f" $name \
      [dict get $summary $name setup_wns_ps] [dict get $summary $name hold_wns_ps]]
  }
  set slow [dict get $summary func_slow]
  set total [expr {[dict get $slow slvt_cells] + [dict get $slow rvt_cells]}]
  log [format "ECO %-10s SLVT %d (%.2f%%) RVT %d, leakage at SS %.4f mW, %s" $label \
    [dict get $slow slvt_cells] [expr {100.0 * [dict get $slow slvt_cells] / max($total, 1)}] \
    [dict get $slow rvt_cells] [dict get $slow leakage_mw] [join $parts ", "]]
}

# Candidates by their worst setup slack over the four views. An instance
# that one view leaves out (it drives a clock net in that mode) is out.
proc rank_candidates {result skip} {
  set candidates [dict get $result candidates]
  set first [lindex [dict keys $candidates] 0]
  set ranked {}
  dict for {name slack} [dict get $candidates $first] {
    if {[dict exists $skip $name]} continue
    set worst $slack
    foreach view [dict keys $candidates] {
      if {![dict exists $candidates $view $name]} {
        set worst -1e9
        break
      }
      set worst [expr {min($worst, [dict get $candidates $view $name])}]
    }
    lappend ranked [list $name $worst]
  }
  return [lsort -real -decreasing -index 1 $ranked]
}

file delete -force $work/base $work/rounds $work/logs $work/eco.log
file mkdir $work/logs
log "ECO start $::env(ECO_DB), parasitics $::env(ECO_PARASITICS), clocks $::env(ECO_CLOCKS),\
 margins setup $setup_margin ps hold $hold_margin ps, room $room ps, batches of $batch_size"
# BASELINE
set swapped {}
set state [read_round [time_round 0 $swapped]]
round_line before $state
set before $state

# BATCHES
# Each batch takes the candidates with the most slack first. A path that
# loses its margin gets back some of the batch's swaps on it or loading one
# of its nets, those cells are kept on SLVT, and the round is timed again.
# A batch that is still not clean after the last retry, or that leaves a
# failing path with no swap to take back, is dropped.
#
# A long path of SLVT cells can take all of them in one batch and lose far
# more than its slack. Taking back every swap on it would give up the whole
# path, so the first time only as many are taken back as its loss calls
# for, the cells with the least slack before the batch first, then those
# loading its nets, then those driving its cells' other inputs. The loss
# per swap is estimated from the path's slack before the batch, which is at
# least the slack of each of its cells then.
# Later rounds take back every swap that touches a path still failing.
proc take_back {violations trial state all} {
  set in_trial [dict create]
  foreach name $trial {
    dict set in_trial $name 1
  }
  set candidates [dict get $state candidates]
  set back [dict create]
  foreach violation $violations {
    lassign $violation view kind endpoint slack floor on_path loading side
    set ranked {}
    set starts {}
    foreach group [list $on_path $loading $side] {
      set part {}
      foreach name $group {
        if {![dict exists $in_trial $name]} continue
        set before 1e6
        if {[dict exists $candidates $view $name]} {
          set before [expr {min([dict get $candidates $view $name], 1e6)}]
        }
        lappend part [list $name $before]
      }
      set part [lsort -real -index 1 $part]
      if {[llength $starts] == 0 && [llength $part] > 0} {
        set starts [lmap entry $part {lindex $entry 1}]
      }
      set ranked [concat $ranked $part]
    }
    if {[llength $ranked] == 0} continue
    set start [tcl::mathfunc::max {*}$starts]
    set count [llength $ranked]
    if {!$all && $kind in {setup hold}} {
      set cost [expr {($start - $slack) / $count}]
      if {$cost > 0} {
        set count [expr {min($count, int(ceil(1.25 * ($floor - $slack) / $cost)) + 1)}]
      }
    }
    foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
      dict set back [lindex $entry 0] 1
    }
  }
  return [dict keys $back]
}

set skip [dict create]
set round 0
for {set batch 1} {$batch <= $batch_limit} {incr batch} {
  foreach name $swapped {
    dict set skip $name 1
  }
  set batch_names {}
  foreach entry [rank_candidates $state $skip] {
    lassign $entry name slack
    if {$slack < $setup_margin + $room || [llength $batch_names] >= $batch_size} break
    lappend batch_names $name
  }
  if {[llength $batch_names] == 0} {
    log "ECO: no candidate left with [expr {$setup_margin + $room}] ps of setup slack in every view"
    break
  }
  set trial $batch_names
  set taken 0
  for {set attempt 0} {$attempt <= $retries} {incr attempt} {
    incr round
    set result [read_round [time_round $round [concat $swapped $trial]]]
    set violations [dict get $result violations]
    if {[llength $violations] == 0} {
      set taken 1
      break
    }
    set back [take_back $violations $trial $state [expr {$attempt > 0}]]
    log "ECO batch $batch round $round: [llength $violations] paths or pins lose their margin,\
 [llength $back] of [llength $trial] swaps taken back"
    foreach violation [lrange $violations 0 4] {
      log "    [lrange $violation 0 4]"
    }
    foreach name $back {
      dict set skip $name 1
    }
    if {[llength $back] == 0 || [llength $back] == [llength $trial]} break
    set kept [dict create]
    foreach name $trial {
      dict set kept $name 1
    }
    foreach name $back {
      dict unset kept $name
    }
    set trial [dict keys $kept]
  }
  foreach name $batch_names {
    dict set skip $name 1
  }
  if {!$taken} {
    log "ECO batch $batch dropped"
    continue
  }
  set swapped [concat $swapped $trial]
  set state $result
  round_line "batch $batch" $state
}

# The last batch that was dropped left the sessions on its list, so the
# final list is timed once more and is the one reported.
incr round
set final [read_round [time_round $round $swapped]]
if {[llength [dict get $final violations]] > 0} {
  log "ECO: the final list fails [llength [dict get $final violations]] checks"
  exit 1
}
round_line after $final
foreach name [dict keys $sessions] {
  close_session $name
}
write_names $work/swaps.txt $swapped
log "ECO swapped [llength $swapped] instances from SLVT to RVT in $round timing rounds"

# FIGURES
set out [open $work/eco_figures.tsv w]
puts $out "view\tfigure\tbefore\tafter"
dict for {name figures} [dict get $before summary] {
  dict for {key value} $figures {
    puts $out "$name\t$key\t$value\t[dict get $final summary $name $key]"
  }
}
close $out
