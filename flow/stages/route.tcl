# ------------------------------------------------------------------
# route.tcl
# Global route, repair, fill and detailed route
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics
open_stage_corners 4_cts.odb
constrain_built_tree
set_wire_rc -clock -layer M5

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment

proc route_overflow {} {
  global_route_over_blocks {tee -variable log {global_route -allow_congestion -verbose}}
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

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -output_drc [file join $report_dir route_drc.rpt] \
  -droute_end_iter $droute_iterations -verbose 1
write_metric router_violations [detailed_route_num_drvs]
save_stage 5_route.odb
