# DISTANT REGISTERS
# The tree builder now and then hangs a register far from the buffer that
# clocks it (73 um in the closure pass), and its clock pin then misses the
# 60 ps slew limit at TT once routed. Such registers get a buffer of their
# own beside them, of the same cell, driven from the net above that buffer,
# so that they stay at the same depth of the tree.
proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc distance_um {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {(abs($ix - $x) + abs($iy - $y)) / 1000.0}]
}

proc split_distant_registers {limit_um} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} continue
    lassign [$driver getLocation] dx dy
    set far {}
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {![$term isInputSignal] || ![$master isSequential] || [$master isBlock]} continue
      if {[distance_um [$term getInst] $dx $dy] > $limit_um} {
        lappend far $term
      }
    }
    if {![llength $far]} continue
    set sx 0
    set sy 0
    foreach term $far {
      lassign [[$term getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_far"]
    set leaf [odb::dbNet_create $block "[$net getName]_far"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $leaf
    foreach term $far {
      $term disconnect
      $term connect $leaf
    }
    $buffer setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts "Clock tree: [llength $far] registers of [$net getName] more than $limit_um um from\
 [$driver getName] moved to [$buffer getName]"
    incr split
  }
  return $split
}

# PORT REGISTERS
# Registers and macros that a data port reaches, or that reach one, through
# logic alone. The clock, reset and scan ports are left out, and so are the
# clock nets, which every clock gate would otherwise join to the whole tree.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set pending {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_.*)$} [$bterm getName]]} continue
    lappend pending [list $net [$bterm getIoType]]
  }
  while {[llength $pending]} {
    lassign [lindex $pending end] net direction
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen "$direction [$net getName]"] || [$net getSigType] eq "CLOCK"} continue
    dict set seen "$direction [$net getName]" 1
    foreach term [$net getITerms] {
      if {$direction eq "INPUT" && ![$term isInputSignal]} continue
      if {$direction eq "OUTPUT" && ![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} continue
      if {[$master isSequential] || [$master isBlock]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL"} continue
        if {($direction eq "INPUT" && [$other isOutputSignal]) ||
            ($direction eq "OUTPUT" && [$other isInputSignal])} {
          lappend pending [list $next $direction]
        }
      }
    }
  }
  return $found
}

# Clock arrival at every register of a clock, by database instance name.
proc register_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set arrivals [$inst getName] $arrival
  }
  return $arrivals
}

proc arrival_figures {label arrivals ports} {
  set all [dict values $arrivals]
  set port_values {}
  dict for {name arrival} $arrivals {
    if {[dict exists $ports $name]} {
      lappend port_values $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]
  set low [tcl::mathfunc::min {*}$port_values]
  set high [tcl::mathfunc::max {*}$port_values]
  puts [format "Clock tree %s: %d port registers, mean %.1f ps, from %+.1f to %+.1f ps;\
 %d registers from %.1f to %.1f ps" $label [llength $port_values] $mean [expr {$low - $mean}] \
    [expr {$high - $mean}] [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  return $mean
}

# LATE PORT REGISTERS
# Port budgets count from the mean arrival at the port registers, and each
# must lie within 5% of the period (44.45 ps) of it. The DFI registers along
# the south edge are the farthest from the clock pin and the latest. In the
# closure pass the tree builder left the buffers above their leaves north of
# the macro row, 57 um from the leaves they drive, and that wire with all its
# loads at the far end made those registers 34 ps later than the mean on
# placement estimates and 49 ps once routed. Each buffer that drives a leaf
# of a late port register is moved to the centroid of its loads, so that the
# long wire carries a single input.
proc relocate_late_parents {arrivals ports mean late_ps} {
  set block [ord::get_db_block]
  set parents [dict create]
  dict for {name arrival} $arrivals {
    if {![dict exists $ports $name] || $arrival <= $mean + $late_ps} continue
    set leaf [clock_driver [[[$block findInst $name] findITerm CLK] getNet]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set parent [clock_driver [[$leaf findITerm A] getNet]]
    if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]} {
      dict set parents [$parent getName] $parent
    }
  }
  dict for {name parent} $parents {
    set sx 0
    set sy 0
    set count 0
    foreach term [[[$parent findITerm Y] getNet] getITerms] {
      if {![$term isInputSignal]} continue
      lassign [[$term getInst] getLocation] x y
      incr sx $x
      incr sy $y
      incr count
    }
    lassign [$parent getLocation] x0 y0
    set x [expr {$sx / $count}]
    set y [expr {$sy / $count}]
    $parent setLocation $x $y
    puts [format "Clock tree: %s moved %.1f um to the centroid of its %d loads" $name \
      [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}] $count]
  }
  return [dict size $parents]
}

# EARLY GATED BRANCHES
# A clock gate whose port registers are clocked earlier than the mean by
# more than the limit on average (the AXI read data registers behind the
# output stage's gate, 24 ps early in the closure pass) gets one more clock
# buffer ahead of its clock pin, placed beside it.
proc delay_early_gates {arrivals ports mean early_ps} {
  set block [ord::get_db_block]
  set sums [dict create]
  dict for {name arrival} $arrivals {
    if {![dict exists $ports $name]} continue
    set net [[[$block findInst $name] findITerm CLK] getNet]
    while {1} {
      set driver [clock_driver $net]
      if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$driver eq ""} continue
    dict lappend sums [$driver getName] [expr {$arrival - $mean}]
  }
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set delayed 0
  dict for {name offsets} $sums {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {$offset >= -$early_ps} continue
    set gate [$block findInst $name]
    set pin [$gate findITerm CLK]
    set above [$pin getNet]
    set buffer [odb::dbInst_create $block $master "[$gate getName]_clock_delay"]
    # The net's name differs from the buffer's: a netlist that names a cell
    # and a wire alike cannot be read (the release run's first sign-off stopped
    # on it in Yosys).
    set net [odb::dbNet_create $block "[$gate getName]_clock_delay_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s with %d port registers %.1f ps early gets %s" $name \
      [llength $offsets] [expr {-$offset}] [$buffer getName]]
    incr delayed
  }
  return $delayed
}

# The buffer above a moved parent often still drives it over a long wire: in
# the closure pass's netlist, clkbuf_5_20_0_clk_regs sat at (228, 82) um and
# drove the parent of the DFI registers, 100 um away at (202, 8), which made
# that stage 51 ps against about 30 for the others. Each such grandparent of
# a late port register moves to the midpoint between its own driver and the
# centroid of its loads, which splits the wire between two stages.
proc relocate_late_grandparents {arrivals ports mean late_ps} {
  set block [ord::get_db_block]
  set moves [dict create]
  dict for {name arrival} $arrivals {
    if {![dict exists $ports $name] || $arrival <= $mean + $late_ps} continue
    set leaf [clock_driver [[[$block findInst $name] findITerm CLK] getNet]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set parent [clock_driver [[$leaf findITerm A] getNet]]
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
    set grand [clock_driver [[$parent findITerm A] getNet]]
    if {$grand eq "" || ![string match BUF* [[$grand getMaster] getName]]} continue
    dict set moves [$grand getName] $grand
  }
  set moved 0
  dict for {name grand} $moves {
    set above [clock_driver [[$grand findITerm A] getNet]]
    if {$above eq ""} continue
    set sx 0
    set sy 0
    set count 0
    foreach term [[[$grand findITerm Y] getNet] getITerms] {
      if {![$term isInputSignal]} continue
      lassign [[$term getInst] getLocation] x y
      incr sx $x
      incr sy $y
      incr count
    }
    lassign [$above getLocation] ax ay
    lassign [$grand getLocation] x0 y0
    set x [expr {($sx / $count + $ax) / 2}]
    set y [expr {($sy / $count + $ay) / 2}]
    $grand setLocation $x $y
    puts [format "Clock tree: %s moved %.1f um to the midpoint between %s and its %d loads" $name \
      [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}] [$above getName] $count]
    incr moved
  }
  return $moved
}
