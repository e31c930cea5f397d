# ------------------------------------------------------------------
# views.tcl
# Abstract and timing view of the routed partition
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics

# One corner a session: with both loaded, the fast view would take the
# slow corner's clock-to-output.
set corner   [lindex [split [stage_name] _] end]
set view_dir [file join $build_dir views]
file mkdir $view_dir

read_db [file join $build_dir 6_final.odb]
read_libraries $corner
set ::clock_tree_built 1
read_constraints views
set_propagated_clock [all_clocks]
read_parasitics [file join $build_dir 6_final.spef]

# The arcs carry the bank's own clock tree; the top's tree then clocks
# each bank early by that insertion delay.
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name \
  [file join $view_dir ${block_name}_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $block_name.lef]
}
