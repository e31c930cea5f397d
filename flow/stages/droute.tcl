# ------------------------------------------------------------------
# droute.tcl
# Detailed route on the global router's guides
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics
open_stage_corners 5_1_groute.odb
constrain_built_tree

set_routing_resources

detailed_route -output_drc [file join $report_dir route_drc.rpt] \
  -droute_end_iter $droute_iterations -verbose 1
write_metric router_violations [detailed_route_num_drvs]
save_stage 5_route.odb
