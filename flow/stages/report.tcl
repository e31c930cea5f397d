# ------------------------------------------------------------------
# report.tcl
# Timing of a stage database in one mode
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics

read_db [file join $build_dir $::env(REPORT_DB)]
read_libraries slow
read_constraints $::env(REPORT_MODE)
set_parasitics
estimate_parasitics -placement
report_stage
