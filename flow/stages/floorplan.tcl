# ------------------------------------------------------------------
# floorplan.tcl
# Netlist to floorplan with taps and power grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
source $::env(SCAN_TCL)
reset_metrics

read_physical
read_libraries slow
read_verilog [file join $build_dir 1_synth.v]
link_design $block_name
read_constraints func
set_parasitics

# Scan flops go in before sizing, so that the core counts their area.
scan_swap_flops

source [file join flow $block_name floorplan.tcl]

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

# Rows within the keep-out of a macro are cut here as well.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

source [file join flow $block_name pdn.tcl]

# Pins go on last, clear of the supply straps on their layers.
source [file join flow $block_name pins.tcl]

report_stage
save_stage 2_floorplan.odb
