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
# Clock tree
# ------------------------------------------------------------------

set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer      BUFx12_ASAP7_75t_L
set cts_cluster_size     16
set cts_cluster_diameter 30
set setup_margin         10
set hold_margin          15
set hold_buffer_percent  20

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set min_routing_layer       M2
set max_routing_layer       M6
set min_clock_routing_layer M4
set groute_adjustment       0.25
# Repair before detailed routing keeps slew 20% under the limit, since one
# net of the first pass read 10% over it once extracted.
set repair_slew_margin      20
set droute_iterations       64
# Fill goes in every threshold flavour, since a filler must match the
# implant of the cells beside it.
set fill_cells {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
