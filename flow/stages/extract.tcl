# ------------------------------------------------------------------
# extract.tcl
# Parasitics of the routed database for the ECO
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics
read_db [file join $build_dir 5_route.odb]

# Extraction drops the router's patches from the database in memory, so
# it runs in a session of its own that writes nothing but the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 5_route.spef.partial]
file rename -force [file join $build_dir 5_route.spef.partial] [file join $build_dir 5_route.spef]
puts [format "STAGE %s 5_route.spef written after %d s" $block_name [expr {[clock seconds] - $stage_start}]]
