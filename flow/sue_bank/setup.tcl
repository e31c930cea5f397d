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

# At a density of 0.62 the cells gathered at the pin edge and left the
# lower third of the core empty. Spread over the whole core (0.40), the
# combiner's row compare read 100 ps less setup at global route. At 0.55
# the table and adder logic fills the lower third beside the east table
# macros, and the combiner stays compact by the pin edge.
set place_density     0.55
set place_routability 1
set scan_chain_count  2

# Spares: 18 clusters of 18 cells, about 2% of the placed cells
set spare_pitch       {20.0 20.0}
set spare_row_width   4.0
set spare_clock_port  clk
set spare_tie_cell    TIELOx1_ASAP7_75t_L
set spare_cluster [dict create \
  INVx2_ASAP7_75t_L   3 \
  BUFx2_ASAP7_75t_L   2 \
  NAND2x1_ASAP7_75t_L 2 \
  NOR2x1_ASAP7_75t_L  2 \
  AO21x1_ASAP7_75t_L  1 \
  OA21x2_ASAP7_75t_L  1 \
  AO22x1_ASAP7_75t_L  2 \
  XOR2x1_ASAP7_75t_L  1 \
  SDFHx1_ASAP7_75t_L  2 \
  TIEHIx1_ASAP7_75t_L 1]

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer      BUFx12_ASAP7_75t_L
set cts_cluster_size     16
set cts_cluster_diameter 30
# Clock nets estimated over 70% of the constraints' clock-path transition
# (57 ps at the slow corner) are split, or get a larger driver, after the
# tree. On the top of release 1.0 the routed slew at the slow corner read
# up to 1.48 times this estimate at a tree buffer's input, 1.20 at a flop
# and 1.18 at a clock gate.
set clock_split_fraction 0.7
set clock_split_loads    2
set clock_split_rounds   10
set clock_move_distance  10.0
set clock_drive_ladders {
  {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
}
set setup_margin         10
# On release 1.0 this margin left no hold endpoint of the bank under 5 ps
# at any corner (worst +7.7 ps at FF), and flat timing read +7.6 ps inside
# the banks. The ECO repairs any endpoint that the extracted parasitics
# put under 8 ps, so that the flat figure keeps 5 ps.
set hold_margin          15
set hold_buffer_percent  20
set eco_setup_margin     0
set eco_hold_margin      8
set eco_droute_iterations 3

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set min_routing_layer       M2
set max_routing_layer       M6
set min_clock_routing_layer M4
set groute_adjustment       0.25
# The global router routes clock leaves as signal nets, mostly on M2 and M3
# (run 23: 3,632 of 4,377 um of leaf wire). After the route stage's repair
# it took one combiner leaf 11 um round on M3 (57.2 ps at SS against the
# clock-path limit of 57 ps), and the ECO stage had to split it and route
# the bank again (62 minutes). Resistance-aware routing takes the leaves up
# (first route: 1,128 um of clock guides on M2 and M3, against 4,179): in a
# trial of the route stage that leaf read 25.1 ps, no clock net was over
# 90% of the limit, and hold at FF read +15.0 ps without a second repair.
set groute_resistance_aware 1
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
