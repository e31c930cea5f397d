# ------------------------------------------------------------------
# handoff_sdc.tcl
# Constraints of one mode, resolved on the final database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics

set mode        [lindex [split [stage_name] _] end]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Each port budget counts from the register nearest the mean clock
# arrival over the loaded corners, so both sign-off corners are read, with
# the block's own parasitics.
read_db [file join $build_dir 6_final.odb]
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [cell_libraries $corner] [dict get $macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
foreach corner {slow fast} {
  read_parasitics [file join $build_dir 6_final.spef] -corner $corner
}
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# The written file holds plain values and pins in place of the sourced
# files and the arrival procedures, so it reads without this checkout.
write_sdc -no_timestamp [file join $handoff_dir ${block_name}_$mode.sdc]
puts [format "STAGE %s %s constraints written after %d s" $block_name $mode [expr {[clock seconds] - $stage_start}]]
