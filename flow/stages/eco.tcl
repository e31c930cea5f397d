# ------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database with extracted parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics
open_stage_corners 5_route.odb
constrain_built_tree
foreach corner {slow fast} {
  read_parasitics [file join $build_dir 5_route.spef] -corner $corner
}

# A block without margins of its own is repaired to zero slack.
foreach {name value} {eco_setup_margin 0 eco_hold_margin 0 eco_droute_iterations 3 eco_clock_fraction 0.9} {
  if {![info exists $name]} {
    set $name $value
  }
}

set block [ord::get_db_block]
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
write_metric setup_wns_ps_extracted [format %.1f $setup_before]
write_metric hold_wns_ps_extracted  [format %.1f $hold_before]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Each cell's master, place and orientation before the repair, so that
# only what the repair adds or changes is legalized and routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The router's own check finds markers in a routed database read back
# from disk that its routing run did not report, and which sign-off's
# deck passes (265 on the signed-off bank). They never clear, so a round
# passes when its routing adds no marker to those found before it.
# The nets that each marker names are kept in ::marker_nets.
proc router_markers {report} {
  drt::check_drc_cmd $report 0 0 0 0 ""
  set markers {}
  set type ""
  set nets {}
  set ::marker_nets [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set nets {}
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      continue
    }
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s+on Layer (\S+)} \
           $line -> x0 y0 x1 y1 layer] && $type ne ""} {
      set marker [list $type $layer $x0 $y0 $x1 $y1]
      lappend markers $marker
      dict lappend ::marker_nets $marker {*}$nets
      set type ""
      continue
    }
    if {[string trim $line] ne ""} {
      close $stream
      error "$report: unparsed line: $line"
    }
  }
  close $stream
  return $markers
}

# ------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------

# The tree step judges clock nets on placement parasitics, and the router
# can take a leaf through the lower layers: on the routed bank of run 19
# ten registers of one leaf read 59.9 ps at SS against an estimate of
# 24.7 ps, behind 2.7 kohm of wire. Every clock net over
# eco_clock_fraction of the clock-path limit on the extracted parasitics
# is split as in the tree step, or its driver upsized, in one pass from
# the root, and routed again with the timing repair.
if {![info exists clock_path_transition]} {
  error "the constraints state no clock_path_transition"
}
set clock_target [expr {$clock_path_transition * $eco_clock_fraction}]
set clock_over {}
foreach level [clock_net_levels] {
  foreach net $level {
    lassign [clock_loads $net] driver loads
    if {$driver eq "NULL" || ![llength $loads]} continue
    set slew [worst_load_slew $loads]
    if {$slew > $clock_target} {
      lappend clock_over $net $driver $loads $slew
    }
  }
}
write_metric clock_nets_over_target_extracted [expr {[llength $clock_over] / 4}]

# The move that the repair would make on a net over the target: split,
# a larger driver, or none.
proc clock_repair_move {driver loads} {
  if {[llength $loads] >= $::clock_split_loads && ![on_port_net $driver] &&
      ([is_clock_buffer $driver] || [is_clock_gate $driver])} {
    return split
  }
  if {[larger_clock_cell [[$driver getMaster] getName]] ne ""} {
    return upsize
  }
  return none
}

# A net that can be neither split nor given a larger driver is left as
# routed, and starts no routing round: on run 27's top one such net, a
# bank's clock pin behind a BUFx24 at 56.4 ps at SS (limit 57 ps), began
# a round over the whole top that changed no cell and was still in the
# router's first pass after 50 minutes. The clock slew check still reads
# every net left here against the limit itself.
set clock_repairable {}
foreach {net driver loads slew} $clock_over {
  if {[clock_repair_move $driver $loads] eq "none"} {
    puts [format "ECO clock %s: %.1f ps at %d loads, driven by %s, left" [$net getName] $slew \
      [llength $loads] [[$driver getMaster] getName]]
  } else {
    lappend clock_repairable $net $driver $loads $slew
  }
}
write_metric clock_nets_repairable_extracted [expr {[llength $clock_repairable] / 4}]

proc repair_routed_clock_slew {clock_over} {
  set db [ord::get_db]
  set count 0
  foreach {net driver loads slew} $clock_over {
    set old [[$driver getMaster] getName]
    set branches 0
    foreach iterm $loads {
      if {[is_clock_buffer [$iterm getInst]] || [is_clock_gate [$iterm getInst]]} {
        incr branches
      }
    }
    set move [clock_repair_move $driver $loads]
    if {$move eq "split"} {
      set clone [split_clock_net $net $driver $loads [expr {$branches == 0}]]
      puts [format "ECO clock %s: %.1f ps at %d loads, %s split, clone %s" [$net getName] $slew \
        [llength $loads] $old [$clone getName]]
      incr count
    } elseif {$move eq "upsize"} {
      set new [larger_clock_cell $old]
      $driver swapMaster [$db findMaster $new]
      puts [format "ECO clock %s: %.1f ps at %d loads, %s %s to %s" [$net getName] $slew \
        [llength $loads] [$driver getName] $old $new]
      incr count
    }
  }
  write_metric eco_clock_repairs $count
}

# ------------------------------------------------------------------
# Slew and capacitance
# ------------------------------------------------------------------

# The route stage repairs the design rules on global-routing estimates,
# and on run 20 three loads of one BUFx2 in the top's spine read 330 ps
# at SS once extracted, against 320 ps. They are repaired in the same
# round as the rest, so that one routing serves all.
set design_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
write_metric design_rule_violations_extracted $design_violations

# ------------------------------------------------------------------
# Hold by a slower threshold flavour
# ------------------------------------------------------------------

# A hold miss under eco_hold_margin is first mended without routing: cells
# on its data path take the slower threshold flavour of the same cell
# (SLVT to LVT, LVT to RVT), whose layout differs from the faster one's
# only in the threshold implant layer, so that every wire stays as routed.
# On run 24's top one endpoint read +5.0 ps at FF, just under the 5 ps
# margin, and the routing round that it began was still in the router's
# first pass over the whole top after 21 minutes, on the 619 markers that
# the router's own check finds on the read-back database. There one swap
# (the endpoint's last gate, a NOR2x1) gave +5.7 ps. A swap stays only
# where the worst setup slack and the slew and capacitance violations
# stay as they were and the endpoint's hold rises. Any miss left, and
# every other repair, goes to the routing round below.

# The slower threshold flavour of a standard cell, of the same layout:
# SLVT to LVT, LVT to RVT; "" where there is none.
proc slower_flavour {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavour]} {
    return ""
  }
  set next [dict get {SL L L R R {}} $flavour]
  if {$next eq "" || [[ord::get_db] findMaster ${base}_ASAP7_75t_$next] eq "NULL"} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

# The cells of a path's data part, from the endpoint back to the launching
# register or input port (the path's pins run from the endpoint back, and
# go on through the launching clock).
proc data_path_insts {path} {
  set insts {}
  foreach pin [lrange [$path pins] 1 end] {
    if {[get_property $pin is_port]} break
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} {
      error "hold swap: no instance for pin [get_full_name $pin]"
    }
    if {[[$inst getMaster] isSequential]} break
    if {$inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

proc design_rule_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Gives cells on the data paths of hold endpoints under margin (ps) the
# slower flavour, one cell at a time from the endpoint back, until the
# endpoint reaches the margin. A swap is undone where the worst setup
# slack falls under setup_floor (ps), the slew and capacitance violations
# rise, or the endpoint's hold does not rise. Returns the swaps kept, each
# as instance, old master, new master.
proc swap_hold_paths {margin setup_floor max_swaps} {
  set db [ord::get_db]
  set kept {}
  set tried [dict create]
  set done [dict create]
  set rules_before [design_rule_count]
  while {[llength $kept] < $max_swaps} {
    # Path objects do not outlive a change to the design, so each pass
    # takes the worst endpoint not yet done, with its cells, and asks again.
    set endpoint ""
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $margin -sort_by_slack] {
      set path [$path_end path]
      set pin [lindex [$path pins] 0]
      if {![dict exists $done [get_full_name $pin]]} {
        set endpoint $pin
        set insts [data_path_insts $path]
        break
      }
    }
    if {$endpoint eq ""} break
    set endpoint_name [get_full_name $endpoint]
    dict set done $endpoint_name 1
    foreach inst $insts {
      set name [$inst getName]
      if {[dict exists $tried $name] || [$inst isDoNotTouch]} continue
      dict set tried $name 1
      set master [$inst getMaster]
      set old [$master getName]
      set new [slower_flavour $old]
      if {$new eq ""} continue
      set before [get_property $endpoint slack_min]
      $inst swapMaster [$db findMaster $new]
      set after [get_property $endpoint slack_min]
      set setup [sta::worst_slack -max]
      if {$setup < $setup_floor || [design_rule_count] > $rules_before || $after <= $before} {
        $inst swapMaster $master
        continue
      }
      lappend kept [list $name $old $new]
      puts [format "HOLD swap %s %s to %s: %s %+.2f to %+.2f ps, setup %+.1f ps" $name $old $new \
        $endpoint_name $before $after $setup]
      if {$after >= $margin || [llength $kept] >= $max_swaps} break
    }
  }
  return $kept
}

if {![info exists eco_hold_swap_limit]} {
  set eco_hold_swap_limit 200
}
set hold_swaps {}
if {$hold_before < $eco_hold_margin} {
  set hold_swaps [swap_hold_paths $eco_hold_margin $setup_before $eco_hold_swap_limit]
  # A swapped cell keeps its place and wires, so a round does not route
  # its nets again.
  foreach swap $hold_swaps {
    set inst [$block findInst [lindex $swap 0]]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set setup_before [sta::worst_slack -max]
  set hold_before  [sta::worst_slack -min]
  write_metric hold_wns_ps_swapped [format %.1f $hold_before]
}
write_metric eco_hold_swaps [llength $hold_swaps]

set changed {}
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || [llength $clock_repairable] ||
    $design_violations > 0} {
  set markers_before [router_markers [file join $report_dir eco_drc_before.rpt]]
  write_metric router_markers_before [llength $markers_before]
  remove_fillers
  global_route_over_blocks {global_route -start_incremental -allow_congestion}
  repair_routed_clock_slew $clock_repairable
  if {$design_violations > 0} {
    repair_design
  }
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2

  # Cells that the repair left alone are locked while the new and resized
  # ones are legalized around them.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Nets on a cell that moved, changed or is new lose their wires and are
  # routed again.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      if {$inst ni $changed} {
        lappend changed $inst
      }
    }
  }
  set dirty [dict create]
  foreach inst $changed {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route_over_blocks {global_route -end_incremental -allow_congestion}

  filler_placement $fill_cells
  global_connect
  check_placement
  write_metric eco_nets [dict size $dirty]

  # The router's check of its result can find markers that the router
  # itself did not report, on nets that it rerouted in passing: after the
  # clock split of run 21 five markers stood on the wire of one untouched
  # net of the bank (_04153_). The nets that new markers name lose their
  # wires and are routed again, up to eco_reroute_rounds times.
  if {![info exists eco_reroute_rounds]} {
    set eco_reroute_rounds 2
  }
  for {set round 0} {1} {incr round} {
    detailed_route -output_drc [file join $report_dir eco_drc.rpt] \
      -droute_end_iter $eco_droute_iterations -verbose 1
    set markers_after [router_markers [file join $report_dir eco_drc_after.rpt]]
    set new_markers {}
    set marked [dict create]
    foreach marker $markers_after {
      if {$marker ni $markers_before} {
        lappend new_markers $marker
        foreach name [dict get $::marker_nets $marker] {
          dict set marked $name 1
        }
      }
    }
    puts [format "ECO route round %d: %d new markers on %d nets" $round [llength $new_markers] \
      [dict size $marked]]
    if {![llength $new_markers] || $round >= $eco_reroute_rounds || ![dict size $marked]} break

    global_route_over_blocks {global_route -start_incremental -allow_congestion}
    foreach name [dict keys $marked] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "a router marker names net $name, which the database lacks"
      }
      puts "ECO route round $round: $name routed again"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route_over_blocks {global_route -end_incremental -allow_congestion}
  }
  write_metric eco_reroute_rounds $round
  write_metric router_markers_after [llength $markers_after]
  write_metric router_violations [llength $new_markers]
  if {[llength $new_markers] > 0} {
    error "the ECO's routing left [llength $new_markers] markers that were not there before it"
  }
}
write_metric eco_cells [llength $changed]

report_stage
report_corners
save_stage 5_eco.odb
