# ------------------------------------------------------------------
# clock.tcl
# Clock net slew repair after the tree is built
# ------------------------------------------------------------------

# The resizer skips clock nets and the tree builder does not read the
# SDC, so the tree step reads the constraints' clock-path transition limit
# and mends every clock net whose estimated slew at the slow corner, on
# placement parasitics, exceeds clock_split_fraction of it:
#   1. a net of two or more loads behind a tree buffer or a clock gate is
#      split: the driver is cloned on the same inputs and the loads are
#      halved along the longer side of their extent. Both halves keep the
#      tree's depth, so the skew stays. On a leaf (registers, macros,
#      banks) each driver then stands in the middle of its half, which
#      halves the wire. A net that drives the tree's own buffers keeps its
#      drivers in place: moved, they stretched the net above, and on a
#      trial of the top that cascade reached the clock port. Its slew is
#      mostly in the wire to the far loads, so halving the load there
#      still halves it. Drivers on a clock port's net are not cloned,
#      since nothing here repairs that net;
#   2. a buffer with one load far from it moves halfway between its own
#      driver and that load;
#   3. any other net of one load gets the next larger driver on its
#      ladder. Most of these nets' slew is in the wire, which a larger
#      driver hardly shortens, so this comes last.
# Clones are named clksplit_N and their nets clksplit_net_N: a net and an
# instance of one name make the extracted parasitics ambiguous.

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
  return [$inst findITerm $pin]
}

proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]}
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A pin's own place: a bank's clock pin lies far from its origin.
proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  [$iterm getInst] getLocation
}

proc box_middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# A clock net's driving instance and its input loads.
proc clock_loads {net} {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

proc worst_load_slew {loads} {
  set worst 0.0
  foreach iterm $loads {
    set slew [get_property [get_pins [pin_name $iterm]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc clock_slew_target {} {
  if {![info exists ::clock_path_transition]} {
    error "the constraints state no clock_path_transition"
  }
  expr {$::clock_path_transition * $::clock_split_fraction}
}

# The loads in two halves along the longer side of their extent
proc halve_loads {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [iterm_location $a] $axis] - [lindex [iterm_location $b] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc free_split_index {} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clksplit_$index] ne "NULL" || [$block findNet clksplit_net_$index] ne "NULL"} {
    incr index
  }
  return $index
}

# Clones the net's driver on its inputs and moves the far half of the
# loads, along the longer side of their extent, to the clone. With move
# set, each driver then stands in the middle of its half.
proc split_clock_net {net driver loads move} {
  set block [ord::get_db_block]
  set index [free_split_index]
  lassign [halve_loads $loads] near far
  set clone [odb::dbInst_create $block [$driver getMaster] clksplit_$index]
  set new_net [odb::dbNet_create $block clksplit_net_$index]
  $new_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set twin [$clone findITerm [[$iterm getMTerm] getName]]
    if {[$iterm getIoType] eq "OUTPUT"} {
      $twin connect $new_net
    } else {
      $twin connect $pin_net
    }
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
  }
  if {$move} {
    $driver setLocation {*}[box_middle $near]
    $clone setLocation {*}[box_middle $far]
  } else {
    $clone setLocation {*}[$driver getLocation]
  }
  $clone setPlacementStatus PLACED
  return $clone
}

# A clone of a driver whose input comes straight from a clock port would
# load the port's net, which nothing here can repair.
proc on_port_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

# A buffer far from its one load moves to the middle between the pin that
# drives it and that load, so that each wire is half as long. Returns 0
# where it stands within clock_move_distance of that place already.
proc move_toward_load {buffer load} {
  set source NULL
  set input [[clock_input $buffer] getNet]
  foreach iterm [$input getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set source [iterm_location $iterm]
    }
  }
  foreach bterm [$input getBTerms] {
    set box [$bterm getBBox]
    set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$source eq "NULL"} {
    return 0
  }
  lassign $source x0 y0
  lassign [iterm_location $load] x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  lassign [$buffer getLocation] bx by
  if {abs($bx - $x) + abs($by - $y) < [dbu $::clock_move_distance]} {
    return 0
  }
  $buffer setLocation $x $y
  return 1
}

# Next larger cell on the same ladder of drive strengths, or "" at its
# top.
proc larger_clock_cell {master_name} {
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> cell suffix]} {
    return ""
  }
  foreach ladder $::clock_drive_ladders {
    set index [lsearch -exact $ladder $cell]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$index + 1}]]_$suffix
    }
  }
  return ""
}

# Clock nets by depth from the clock ports, through buffers, inverters
# and clock gates.
proc clock_net_levels {} {
  set block [ord::get_db_block]
  set level {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
      lappend level $net
    }
  }
  set levels {}
  set seen [dict create]
  while {[llength $level]} {
    lappend levels $level
    set next {}
    foreach net $level {
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![is_clock_buffer $inst] && ![is_clock_gate $inst]} continue
        set output [clock_output $inst]
        if {$output eq "NULL"} continue
        set child [$output getNet]
        if {![dict exists $seen [$child getName]]} {
          dict set seen [$child getName] 1
          lappend next $child
        }
      }
    }
    set level $next
  }
  return $levels
}

# From the root down, level by level, with the parasitics estimated again
# after each level. The whole pass repeats up to clock_split_rounds times,
# since a clone loads the net above.
proc repair_clock_slew {} {
  global clock_split_loads clock_split_rounds
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set target [clock_slew_target]
  set split  0
  set moved  0
  set sized  0
  puts [format "CLOCK target %.1f ps at the slow corner on placement parasitics" $target]
  for {set round 1} {$round <= $clock_split_rounds} {incr round} {
    set changed 0
    foreach level [clock_net_levels] {
      set level_changed 0
      foreach net $level {
        lassign [clock_loads $net] driver loads
        if {$driver eq "NULL" || ![llength $loads]} continue
        set slew [worst_load_slew $loads]
        if {$slew <= $target} continue
        set old [[$driver getMaster] getName]
        set new [larger_clock_cell $old]
        set branches 0
        foreach iterm $loads {
          if {[is_clock_buffer [$iterm getInst]] || [is_clock_gate [$iterm getInst]]} {
            incr branches
          }
        }
        if {[llength $loads] >= $clock_split_loads && ![on_port_net $driver] &&
            ([is_clock_buffer $driver] || [is_clock_gate $driver])} {
          set clone [split_clock_net $net $driver $loads [expr {$branches == 0}]]
          puts [format "CLOCK %s: %.1f ps at %d loads, %s split, clone %s%s" [$net getName] $slew \
            [llength $loads] $old [$clone getName] [expr {$branches ? " in place" : ""}]]
          incr split
          incr level_changed
        } elseif {[llength $loads] == 1 && [is_clock_buffer $driver] &&
                  [move_toward_load $driver [lindex $loads 0]]} {
          puts [format "CLOCK %s: %.1f ps at its one load, %s moved halfway to it" [$net getName] \
            $slew [$driver getName]]
          incr moved
          incr level_changed
        } elseif {$new ne ""} {
          $driver swapMaster [$db findMaster $new]
          puts [format "CLOCK %s: %.1f ps at %d loads, %s %s to %s" [$net getName] $slew \
            [llength $loads] [$driver getName] $old $new]
          incr sized
          incr level_changed
        }
      }
      if {$level_changed} {
        estimate_parasitics -placement
        incr changed $level_changed
      }
    }
    if {!$changed} break
  }

  # What is left over the target after the last round
  set left 0
  foreach level [clock_net_levels] {
    foreach net $level {
      lassign [clock_loads $net] driver loads
      if {$driver eq "NULL" || ![llength $loads]} continue
      set slew [worst_load_slew $loads]
      if {$slew > $target} {
        puts [format "CLOCK %s: still %.1f ps at %d loads, driven by %s" [$net getName] $slew \
          [llength $loads] [[$driver getMaster] getName]]
        incr left
      }
    }
  }
  write_metric clock_nets_split $split
  write_metric clock_buffers_moved $moved
  write_metric clock_cells_upsized $sized
  write_metric clock_nets_over_target $left
}
