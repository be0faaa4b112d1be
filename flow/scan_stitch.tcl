set block [ord::get_db_block]
set chains_per_clock {clk 14 ring_clk 2}

# PLACEMENT FOR ORDERING
# The floorplan fixes every pin, so the flow skips its placement without pins.
# The chains are ordered on a placement of our own. Global placement then
# starts afresh, but each chain stays within its own band of the block.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# CLOCK OF EACH FLOP
# Follows the clock net back through clock gates and buffers to its port.
# Results are kept by net, since thousands of flops share each clock net.
set ::clock_of_net [dict create]
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set start [$net getName]
  if {[dict exists $::clock_of_net $start]} { return [dict get $::clock_of_net $start] }
  set root ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} {
      set root $port
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  dict set ::clock_of_net $start $root
  return $root
}

# The register behind a data input, through buffers and inverters only.
proc driving_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { lappend inputs $term }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set domain [dict create]
foreach flop $flops {
  dict set domain [$flop getName] [clock_root [$flop findITerm CLK]]
}

# SYNCHRONIZERS
# A first stage is a flop fed straight from a flop of the other clock. It may
# drive only its second stage, so the chain takes it directly ahead of that
# stage and leaves the second stage's SI on its own D: the shift path is then
# the synchronizer's own wire. A first stage that drives anything else stays
# off the chains.
proc driven_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { lappend loads $term }
    }
    set insts [lsort -unique [lmap term $loads {$term getInst}]]
    if {[llength $insts] != 1 || [llength [$net getBTerms]] != 0} { return "" }
    set inst [lindex $insts 0]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set pins [lmap term $loads {[$term getMTerm] getName}]
      return [expr {"D" in $pins ? $inst : ""}]
    }
    set outputs {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { lappend outputs $term }
    }
    if {[llength $loads] != 1 || [llength $outputs] != 1 || [[$inst getMaster] isSequential]} { return "" }
    set net [[lindex $outputs 0] getNet]
  }
  return ""
}

set second_of [dict create]
set off_chain [dict create]
foreach flop $flops {
  set source [driving_flop [$flop findITerm D]]
  if {$source eq ""} continue
  set here [dict get $domain [$flop getName]]
  set there [clock_root [$source findITerm CLK]]
  if {$there eq "" || $there eq $here} continue
  set second [driven_flop [$flop findITerm QN]]
  if {$second ne "" && [dict get $domain [$second getName]] eq $here} {
    dict set second_of [$flop getName] $second
  } else {
    dict set off_chain [$flop getName] 1
  }
}
set follows [dict create]
dict for {first second} $second_of { dict set follows [$second getName] 1 }

# ORDER BY LOCATION
# Each clock's flops are cut into bands of equal count from south to north.
# A chain runs east through the lower half of its band and back west through
# the upper half, so that both of its ends lie near the scan pins on the west edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chain 0
set chain_report {}
dict for {clock count} $chains_per_clock {
  set units {}
  foreach flop $flops {
    set name [$flop getName]
    if {[dict get $domain $name] ne $clock} continue
    if {[dict exists $off_chain $name] || [dict exists $follows $name]} continue
    set members [list $flop]
    if {[dict exists $second_of $name]} { lappend members [dict get $second_of $name] }
    lassign [centre $flop] x y
    lappend units [list $x $y $members]
  }
  if {[llength $units] < $count} {
    utl::error FLW 920 "Only [llength $units] scan flops on $clock for $count chains."
  }
  set units [lsort -integer -index 1 $units]
  set total [llength $units]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $units $first $last]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 0 [lrange [lsort -integer -index 1 $members] 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 0 [lrange [lsort -integer -index 1 $members] $half end]]

    # STITCH
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    foreach unit [concat $outward $back] {
      foreach flop [lindex $unit 2] {
        if {![dict exists $follows [$flop getName]]} {
          set scan_input [$flop findITerm SI]
          $scan_input disconnect
          $scan_input connect $previous
        }
        set output [[$flop findITerm QN] getNet]
        if {$output eq "NULL"} {
          set output [odb::dbNet_create $block "scan_chain_${chain}_$length"]
          [$flop findITerm QN] connect $output
        }
        set previous $output
        incr length
      }
    }

    # The RTL ties scan_out low; the chain's last flop replaces that driver.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL"} {
      set terms [$tied getITerms]
      if {[llength $terms] == 1} {
        set tie [[lindex $terms 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    }
    lappend chain_report [list $chain $clock $length]
    incr chain
  }
}

foreach entry $chain_report {
  lassign $entry index clock length
  puts "Scan chain $index on $clock: $length flops."
}
dict for {name unused} $off_chain {
  puts "Scan: synchronizer first stage kept off the chains: $name"
}
