# ------------------------------------------------------------------
# final.tcl
# Final database, netlist, DEF, parasitics and reports
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics
open_stage_corners 5_eco.odb
constrain_built_tree

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
global_connect
write_db [file join $build_dir 6_final.odb.partial]
file rename -force [file join $build_dir 6_final.odb.partial] [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
write_verilog [file join $build_dir 6_final.v]
write_sdc [file join $build_dir 6_final.sdc]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The platform has one set of extraction rules, so both corners read the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 6_final.spef]
foreach corner {slow fast} {
  read_parasitics [file join $build_dir 6_final.spef] -corner $corner
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_stage
report_corners
puts [format "STAGE %s final reports written after %d s" $block_name [expr {[clock seconds] - $stage_start}]]
