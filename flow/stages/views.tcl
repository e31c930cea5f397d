# ------------------------------------------------------------------
# views.tcl
# Abstract and timing view of the placed partition
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics

# One corner a session: with both loaded, the fast view would take the
# slow corner's clock-to-output.
set corner   [lindex [split [stage_name] _] end]
set view_dir [file join $build_dir views]
file mkdir $view_dir

read_db [file join $build_dir 3_place.odb]
read_libraries $corner
read_constraints views
set_parasitics
estimate_parasitics -placement

# The clock is still ideal, and the model must not count a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name \
  [file join $view_dir ${block_name}_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $block_name.lef]
}
