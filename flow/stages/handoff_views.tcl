# ------------------------------------------------------------------
# handoff_views.tcl
# Abstract and timing view of the routed top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics

# One corner a session, as for the bank: with several loaded, the fast
# view would take slow delays.
set corner      [lindex [split [stage_name] _] end]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_db [file join $build_dir 6_final.odb]
foreach lib [cell_libraries $corner] {
  read_liberty $lib
}
# The banks' model of the same corner, read by name because the top's
# settings list only the slow and fast ones.
read_liberty [file join $bank_views ${bank_master}_$corner.lib]

# The parasitics are read ahead of the constraints, whose port budgets
# count from the mean clock arrival at the registers.
read_parasitics [file join $build_dir 6_final.spef]
set ::clock_tree_built 1
read_sdc [file join $::env(SDC_DIR) handoff ${block_name}_views.sdc]
set_propagated_clock [all_clocks]

write_timing_model -library_name ${block_name}_$corner -cell_name $block_name \
  [file join $handoff_dir ${block_name}_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $block_name.lef]
}
puts [format "STAGE %s %s views written after %d s" $block_name $corner [expr {[clock seconds] - $stage_start}]]
