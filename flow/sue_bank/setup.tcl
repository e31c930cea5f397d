# ------------------------------------------------------------------
# setup.tcl
# Update-bank partition settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

set table_macro fakeram_256x64
set queue_macro fakeregfile_64x64

set macro_lefs [list \
  [file join $platform_dir lef $table_macro.lef] \
  [file join $platform_dir lef $queue_macro.lef]]

# The SRAMs have a typical view only; the same one serves every corner.
set sram_libs [list \
  [file join $platform_dir lib NLDM $table_macro.lib] \
  [file join $platform_dir lib NLDM $queue_macro.lib]]
set macro_libs [dict create slow $sram_libs typical $sram_libs fast $sram_libs]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set target_utilization 0.52
set utilization_band   {0.50 0.58}
set aspect_ratio       [expr {93.0 / 112.0}]
set macro_keepout      2.0
set pin_edge           top

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set supply_pin_layer M6
set tap_distance     25

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density     0.62
set place_routability 1
set scan_chain_count  2

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set min_routing_layer       M2
set max_routing_layer       M6
set min_clock_routing_layer M4
set groute_adjustment       0.25
