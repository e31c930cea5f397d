# ------------------------------------------------------------------
# cts.tcl
# Clock tree and timing repair at both corners
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics
open_stage_corners 3_place.odb

set_routing_resources

# The platform's clock wire estimate (51 ohm/um) is that of a thin layer;
# the tree is routed on M4 and M5.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

if {[file exists [file join flow $block_name cts.tcl]]} {
  source [file join flow $block_name cts.tcl]
}
if {[info procs cts_before] ne ""} {
  cts_before
}

set cts_options {}
if {[info exists cts_buffer_distance]} {
  lappend cts_options -distance_between_buffers $cts_buffer_distance
}
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
  -dont_use_dummy_load {*}$cts_options

# The tree's buffers are legalized first: at the top the builder leaves
# some over the banks, where no row is, and their wires would be read from
# there.
detailed_placement
constrain_built_tree
estimate_parasitics -placement
repair_clock_slew

# The level's own steps can load or move the tree's nets, so the slew
# repair runs again after them.
if {[info procs cts_after] ne ""} {
  cts_after
  estimate_parasitics -placement
  repair_clock_slew
}

constrain_built_tree
estimate_parasitics -placement
detailed_placement
check_placement
estimate_parasitics -placement
write_metric setup_wns_ps_tree [format %.1f [sta::worst_slack -max]]
write_metric hold_wns_ps_tree  [format %.1f [sta::worst_slack -min]]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Flat timing reads hold inside a partition a few ps worse than the
# partition alone, so hold is repaired with a margin.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

estimate_parasitics -placement
report_stage
report_corners
save_stage 4_cts.odb
