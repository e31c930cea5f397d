# ------------------------------------------------------------------
# cts.tcl
# Top-level clock tree: the ingress lanes' gated branches
# ------------------------------------------------------------------

# Each ingress lane has two clock gates (write and hold), and the lane's
# registers behind them are port registers: sign-off holds their clock
# arrival within 5% of the period (58.8 ps) of the mean over all port
# registers at every corner. The tree builder balances a gate's branch by
# its own estimate, and on the routed top of the third pass (run 12) the
# lanes' write registers stood from 450 to 546 ps at SS against a mean of
# 493 ps: lane 1's gate was clocked 60 ps before the other lanes' gates,
# lane 2's behind an extra delay buffer. Lane 7's branch had a leaf net 122
# um wide, whose far register broke the 60 ps clock slew limit at TT.
#
# After the tree is built, and before timing repair reads the port
# budgets from it, the lane branches are mended here at the slow corner
# on placement parasitics:
#   1. the buffer that drives a leaf net of a lane branch (write or hold)
#      wider than lane_leaf_span moves to the middle of its loads' extent,
#      which shortens the wire to its farthest register;
#   2. a write gate whose registers' mean arrival stands more than
#      lane_skew_tolerance before the median of the eight write gates'
#      means gets a buffer ahead of its clock pin, and one that stands as
#      far after it takes its clock from the net one level up the tree, in
#      place of its own buffer; up to lane_balance_rounds rounds.
# An early gate's clock is so taken later, which also gives the enable
# path from ing_valid to that gate more time.
#
# Ahead of both, the stage mends every clock net over the clock-path
# transition limit (flow/lib/clock.tcl). On the routed top of run 14 two
# nets broke the 60 ps clock slew limit at TT (65.8 ps on a crossbar leaf
# of 12 registers over 103 um behind a BUFx8, 63.5 ps on lane 0's hold
# branch, 131 um wide). Read against their estimates at this stage (slow
# corner, placement parasitics), the nets of two or more loads estimated
# above 45 ps routed at 0.73 to 0.91 times the estimate at TT, and none
# estimated at 55 ps or less routed above 43.3 ps. Moving those drivers
# to the middle of their loads (run 14) and upsizing them on the routed
# top (to 58.1 and 58.9 ps) were not enough.
#
# A trial on the third pass's placement read the write branches' means
# from 490 to 575 ps after the tree and from 508 to 528 ps after these
# steps (SS, placement parasitics). A buffer in front of half of a wide
# leaf's registers was tried first and raised the skew inside a branch by
# 40 ps, since only that half gained its delay; the split clones
# the leaf's driver instead, at the same depth.

# The clock port stands on the die's lower edge, and the tree's root and
# the builder's delay buffer 101 to 128 um above it, so the port's own
# driver took that whole wire: on the routed top of run 21 the two read
# 78.4 and 76.0 ps at SS (limit 57). The port gets a chain of root
# buffers, the first at the pin and one every clock_root_step on the way
# to the middle of its loads, ahead of the slew repair. A port whose loads
# lie within one step (reg_clk, 23 um) is left. The top has rows in its
# spine only, so on run 25 all three buffers were legalized to the spine's
# lower edge and the port's net still ran 100.9 um on M7, into a BUFx24
# whose input read 58.0 ps at SS. The first buffer, the port's only load,
# is a BUFx12, whose input pin is lighter: on run 25's parasitics it read
# 52.9 ps there (BUFx16f and BUFx12f 57.9 ps).
set clock_root_step 40.0
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_root_first_cell BUFx12_ASAP7_75t_L

set lane_leaf_span      40.0
set lane_skew_tolerance 12.0
set lane_balance_rounds 4
set lane_buffer         BUFx4_ASAP7_75t_L

proc lane_gates {{kinds write}} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $kinds [lindex [regexp -inline {u_(write|hold)_gate\.u_icg$} $name] 1]] >= 0
        && [string match {u_ingress.g_lane*} $name]} {
      lappend gates $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# Register clock pins and the leaf nets behind a gate: the nets whose
# loads are registers rather than buffers of the branch.
proc lane_branch {gate} {
  set sinks {}
  set leaves {}
  set nets [list [[clock_output $gate] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend nets [[clock_output $inst] getNet]
      } else {
        lappend sinks $iterm
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return [list $sinks $leaves]
}

proc sink_arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc median {values} {
  set values [lsort -real $values]
  set n [llength $values]
  if {$n % 2} {
    return [lindex $values [expr {$n / 2}]]
  }
  expr {([lindex $values [expr {$n / 2 - 1}]] + [lindex $values [expr {$n / 2}]]) / 2.0}
}

# Moves a leaf net's driving buffer to the middle of its loads' extent,
# which shortens the wire to the farthest load; the placer legalizes it
# after the tree.
proc centre_driver {net} {
  set xs {}
  set ys {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
      continue
    }
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "NULL" || ![is_clock_buffer $driver] || ![llength $xs]} {
    return 0
  }
  lassign [$driver getLocation] x0 y0
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $driver setLocation $x $y
  puts [format "LANE centre %s: driver %s moved by %.1f um" [$net getName] [$driver getName] \
    [um [expr {abs($x - $x0) + abs($y - $y0)}]]]
  return 1
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc report_lane_branches {title} {
  set means {}
  foreach gate [lane_gates] {
    lassign [lane_branch $gate] sinks leaves
    if {![llength $sinks]} continue
    set arrivals [lmap iterm $sinks { sink_arrival $iterm }]
    set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    puts [format "LANE %-8s %-38s gate %6.1f  registers %2d  mean %6.1f  from %6.1f to %6.1f" \
      $title [$gate getName] $gate_arrival [llength $sinks] [mean $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    dict set means [$gate getName] [mean $arrivals]
  }
  return $means
}

proc buffer_clock_ports {} {
  global clock_root_step clock_root_cell clock_root_first_cell
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    lassign [box_middle $loads] x1 y1
    set distance [um [expr {abs($x1 - $x) + abs($y1 - $y)}]]
    if {$distance <= $clock_root_step} continue
    set steps [expr {int(ceil($distance / $clock_root_step))}]
    set pins [lmap iterm $loads { pin_name $iterm }]
    set port [$bterm getName]
    set driven [$net getName]
    for {set index 0} {$index < $steps} {incr index} {
      set fraction [expr {double($index) / $steps}]
      set location [list [um [expr {round($x + ($x1 - $x) * $fraction)}]] \
                         [um [expr {round($y + ($y1 - $y) * $fraction)}]]]
      set cell [expr {$index == 0 ? $clock_root_first_cell : $clock_root_cell}]
      insert_buffer -buffer_cell $cell -net $driven -load_pins $pins -location $location \
        -buffer_name clkroot_${port}_$index -net_name clkroot_net_${port}_$index
      # insert_buffer appends a number to the net name that it is given.
      set new_net [[lindex $loads 0] getNet]
      $new_net setSigType CLOCK
      set driven [$new_net getName]
      incr count
    }
    puts [format "CLOCK port %s: %d loads %.1f um away, %d root buffers" $port [llength $loads] \
      $distance $steps]
  }
  write_metric clock_root_buffers $count
}

proc cts_after {} {
  global lane_leaf_span lane_skew_tolerance lane_balance_rounds lane_buffer
  buffer_clock_ports
  estimate_parasitics -placement
  report_lane_branches tree

  # 1. Wide leaves
  set centred 0
  foreach gate [lane_gates {write hold}] {
    lassign [lane_branch $gate] sinks leaves
    foreach net $leaves {
      if {[net_span $net] > $lane_leaf_span} {
        incr centred [centre_driver $net]
      }
    }
  }
  estimate_parasitics -placement

  # 2. Gate arrivals
  set block [ord::get_db_block]
  set delayed 0
  for {set round 1} {$round <= $lane_balance_rounds} {incr round} {
    set means [report_lane_branches round$round]
    set target [median [dict values $means]]
    puts [format "LANE round %d median %.1f ps" $round $target]
    set early {}
    set late {}
    foreach gate [lane_gates] {
      set name [$gate getName]
      if {![dict exists $means $name]} continue
      set offset [expr {[dict get $means $name] - $target}]
      if {$offset < -$lane_skew_tolerance} {
        lappend early $gate $offset
      } elseif {$offset > $lane_skew_tolerance} {
        lappend late $gate $offset
      }
    }
    set changed 0
    # Late gates first, by the database: the parasitics are estimated
    # again before any buffer goes in.
    foreach {gate offset} $late {
      set name [$gate getName]
      set clock_pin [clock_input $gate]
      set clock_net [$clock_pin getNet]
      set driver NULL
      foreach iterm [$clock_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![is_clock_buffer $driver]} {
        puts [format "LANE %s %.1f ps late, but its clock has no buffer to pass" $name $offset]
        continue
      }
      set parent [[clock_input $driver] getNet]
      $clock_pin disconnect
      $clock_pin connect $parent
      puts [format "LANE %s %.1f ps late: clock from %s, ahead of %s" $name $offset \
        [$parent getName] [$driver getName]]
      # The passed buffer goes when the gate was its only load.
      if {[llength [$clock_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $clock_net
      }
      incr changed
    }
    estimate_parasitics -placement
    foreach {gate offset} $early {
      set name [$gate getName]
      set clock_net [[clock_input $gate] getNet]
      set location [$gate getLocation]
      insert_buffer -buffer_cell $lane_buffer -net [$clock_net getName] \
        -load_pins [list $name/CLK] \
        -location [list [um [lindex $location 0]] [um [lindex $location 1]]] \
        -buffer_name lanedelay_$delayed -net_name lanedelay_$delayed
      puts [format "LANE %s %.1f ps early: buffer ahead of its clock" $name [expr {-$offset}]]
      incr delayed
      incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
  }
  report_lane_branches balanced
  write_metric lane_leaf_centred $centred
  write_metric lane_delay_buffers $delayed
}
