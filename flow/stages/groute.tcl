# ------------------------------------------------------------------
# groute.tcl
# Global route with congestion and timing reports
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
source [file join [file dirname [info script]] .. lib pictures.tcl]
reset_metrics
open_stage 3_place.odb

set_routing_resources

# Congestion is reported rather than fatal, so the map can be read.
# Returns the total overflow from the router's summary.
proc route_with_report {report} {
  global_route_over_blocks {tee -variable log {global_route -congestion_report_file $report -allow_congestion -verbose}}
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "global route printed no congestion summary"
  }
  return $overflow
}

set congestion_report [file join $report_dir groute_congestion.rpt]
write_metric overflow [route_with_report $congestion_report]

# ------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------

# Long nets that cross a bank on M7 read slower here than at placement.
# Cells that repair adds or resizes are legalized and the design is routed
# again from scratch: the incremental route stopped on the top with a
# corrupt edge usage (GRT-0228).
estimate_parasitics -global_routing
write_metric setup_wns_ps_unrepaired [format %.1f [sta::worst_slack -max]]
write_metric setup_tns_ps_unrepaired [format %.1f [sta::total_negative_slack -max]]

repair_design
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100
}
detailed_placement
check_placement
grt::clear_route_guides
write_metric overflow_repaired [route_with_report $congestion_report]

estimate_parasitics -global_routing
report_stage
save_stage 3_groute.odb
report_rows_routing_use [file join $report_dir routing_use_groute]

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

set picture_dir [file join $build_dir pictures]
file mkdir $picture_dir
set die [[ord::get_db_block] getDieArea]
set die_area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
save_layout_picture     [file join $picture_dir ${block_name}_layout.png] $die_area
save_congestion_picture [file join $picture_dir ${block_name}_congestion.png] $die_area

# The spine is the band that holds the rows. Its cells are too small to
# draw at the die's scale, so its layout is drawn on its own as well.
if {[info exists spine_picture] && $spine_picture} {
  set rows [[ord::get_db_block] getRows]
  set y0 [lindex [lsort -real [lmap row $rows {um [[$row getBBox] yMin]}]] 0]
  set y1 [lindex [lsort -real [lmap row $rows {um [[$row getBBox] yMax]}]] end]
  set spine_area [list [um [$die xMin]] [expr {$y0 - 2.0}] [um [$die xMax]] [expr {$y1 + 2.0}]]
  save_congestion_picture [file join $picture_dir ${block_name}_spine_congestion.png] $spine_area
  save_layout_picture [file join $picture_dir ${block_name}_spine_layout.png] $spine_area 0.1
}
