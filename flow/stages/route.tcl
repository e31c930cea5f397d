# ------------------------------------------------------------------
# route.tcl
# Global route, repair and fill before detailed routing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
source [file join [file dirname [info script]] .. lib pictures.tcl]
reset_metrics
open_stage_corners 4_cts.odb
constrain_built_tree
set_wire_rc -clock -layer M5

set_routing_resources

# A level may route resistance-aware (groute_resistance_aware): OpenROAD's
# global router keeps only the clock nets above the leaves on the clock
# layers and routes each leaf as a signal net, mostly on M2 and M3, and
# the resistance-aware router takes the leaves up to M4 to M6.
if {![info exists groute_resistance_aware]} {
  set groute_resistance_aware 0
}

proc route_overflow {} {
  set options {-allow_congestion -verbose}
  if {$::groute_resistance_aware} {
    lappend options -resistance_aware
  }
  global_route_over_blocks [list tee -variable log [list global_route {*}$options]]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "global route printed no congestion summary"
  }
  return $overflow
}

# ------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------

write_metric overflow_first [route_overflow]
estimate_parasitics -global_routing
write_metric setup_wns_ps_unrepaired [format %.1f [sta::worst_slack -max]]
write_metric hold_wns_ps_unrepaired  [format %.1f [sta::worst_slack -min]]

# Repaired cells are legalized and the whole design routed again, since
# the incremental route stopped on the top with a corrupt edge usage.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

# ------------------------------------------------------------------
# Hold on the new route
# ------------------------------------------------------------------

# Legalizing the repair and routing again moves what the repair read on
# the first route: on the top of run 22 hold was repaired to its 15 ps
# margin and read +4.9 ps at FF after the second route (-2.3 ps once
# extracted), so the ECO stage had to repair hold with a round of
# detailed routing. So each route is read again, and while the worst
# hold is under route_hold_floor (the margin less 3 ps) hold is repaired
# again, legalized and routed once more, up to route_hold_rounds times.
# The ECO stage's hold margin stays as the backstop. The repair runs
# before fill: with fill removed after a route, the resizer stops on an
# inconsistent parasitics state (EST-0104).
foreach {name value} [list route_hold_floor [expr {$hold_margin - 3.0}] route_hold_rounds 2] {
  if {![info exists $name]} {
    set $name $value
  }
}
for {set round 0} {1} {incr round} {
  grt::clear_route_guides
  write_metric overflow_round_$round [route_overflow]
  estimate_parasitics -global_routing
  set hold [sta::worst_slack -min]
  write_metric hold_wns_ps_round_$round [format %.1f $hold]
  if {$hold >= $route_hold_floor || $round >= $route_hold_rounds} {
    break
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  check_placement
}
write_metric route_hold_repairs $round

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Filler and decap go in ahead of detailed routing, so that the router
# sees them and no decap lands on a wire.
filler_placement $fill_cells
global_connect
check_placement
grt::clear_route_guides
write_metric overflow [route_overflow]
estimate_parasitics -global_routing
report_stage
report_corners

save_stage 5_1_groute.odb

# ------------------------------------------------------------------
# Pictures and routing use
# ------------------------------------------------------------------

set picture_dir [file join $build_dir pictures]
file mkdir $picture_dir
set die [[ord::get_db_block] getDieArea]
set die_area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
save_congestion_picture [file join $picture_dir ${block_name}_route_congestion.png] $die_area
if {[info exists spine_picture] && $spine_picture} {
  lassign [rows_area] rows_x0 rows_y0 rows_x1 rows_y1
  set spine_area [list [um [$die xMin]] [expr {$rows_y0 - 2.0}] [um [$die xMax]] [expr {$rows_y1 + 2.0}]]
  save_congestion_picture [file join $picture_dir ${block_name}_route_spine_congestion.png] $spine_area
  save_layout_picture [file join $picture_dir ${block_name}_route_spine_layout.png] $spine_area 0.1
}

report_rows_routing_use [file join $report_dir routing_use]
