# ------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database with extracted parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics
open_stage_corners 5_route.odb
constrain_built_tree
foreach corner {slow fast} {
  read_parasitics [file join $build_dir 5_route.spef] -corner $corner
}

# A block without margins of its own is repaired to zero slack.
foreach {name value} {eco_setup_margin 0 eco_hold_margin 0 eco_droute_iterations 3} {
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
proc router_markers {report} {
  drt::check_drc_cmd $report 0 0 0 0 ""
  set markers {}
  set type ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      continue
    }
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s+on Layer (\S+)} \
           $line -> x0 y0 x1 y1 layer] && $type ne ""} {
      lappend markers [list $type $layer $x0 $y0 $x1 $y1]
      set type ""
      continue
    }
    if {[string trim $line] ne "" && ![regexp {^\s*srcs:} $line]} {
      close $stream
      error "$report: unparsed line: $line"
    }
  }
  close $stream
  return $markers
}

set changed {}
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin} {
  set markers_before [router_markers [file join $report_dir eco_drc_before.rpt]]
  write_metric router_markers_before [llength $markers_before]
  remove_fillers
  global_route_over_blocks {global_route -start_incremental -allow_congestion}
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
  detailed_route -output_drc [file join $report_dir eco_drc.rpt] \
    -droute_end_iter $eco_droute_iterations -verbose 1
  write_metric eco_nets [dict size $dirty]

  set markers_after [router_markers [file join $report_dir eco_drc_after.rpt]]
  set new_markers 0
  foreach marker $markers_after {
    if {$marker ni $markers_before} {
      incr new_markers
    }
  }
  write_metric router_markers_after [llength $markers_after]
  write_metric router_violations $new_markers
  if {$new_markers > 0} {
    error "the ECO's routing left $new_markers markers that were not there before it"
  }
}
write_metric eco_cells [llength $changed]

report_stage
report_corners
save_stage 5_eco.odb
