# ------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalization
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
source $::env(SCAN_TCL)
source [file join [file dirname [info script]] .. lib spares.tcl]
reset_metrics
open_stage 2_floorplan.odb

set_routing_resources

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# The resizer's buffers from the placer's timing passes are not kept: they
# were placed for an unfinished placement, and on the scan enable they
# formed a serial chain that missed its bound after global route.
set placement_modes [expr {$place_routability ? "-routability_driven" : ""}]
if {[info exists place_bin_grid]} {
  lappend placement_modes -bin_grid_count $place_bin_grid
}
global_placement -timing_driven {*}$placement_modes -density $place_density \
  -keep_resize_below_overflow 0

# Spares go in at their grid points once the logic has its place, and the
# chains are stitched by location, without them.
insert_spares
scan_stitch_chains $block_name [file join $build_dir scan_chains.txt]

# Port buffers
buffer_ports -inputs -outputs

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100
  detailed_placement
  check_placement
}

# Port and repair buffers join the supplies before the database is saved.
global_connect
estimate_parasitics -placement
report_stage
save_stage 3_place.odb
