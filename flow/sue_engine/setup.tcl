# ------------------------------------------------------------------
# setup.tcl
# Top-level settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The eight banks are the partition's abstract and timing views, written
# from its placed database.
set bank_master sue_bank
set bank_views  [file join $::env(BUILD_DIR) sue_bank views]

set macro_lefs [list [file join $bank_views $bank_master.lef]]
set macro_libs [dict create \
  slow [list [file join $bank_views ${bank_master}_slow.lib]] \
  fast [list [file join $bank_views ${bank_master}_fast.lib]]]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set bank_columns  4
set bank_channel  8.0
set channel_limit 10.0
# The spine's height sets the horizontal tracks of the top. At 48 um its
# middle two columns used 70% of M4 and M6 at global route, the ends 42%,
# and the detailed router stalled there; 56 um keeps the die within its
# outline goal.
set spine_height  56.0
set die_margin    6.0
set macro_keepout 1.0
set bump_pitch    50.0
set bump_pad      16.0

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set tap_distance 25

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# The placer sizes its bins for the whole die, which the banks fill: 512
# bins a side came out under two rows tall, and the placement diverged
# after its first timing pass (GPL-0305). Bins of 256 a side converge. Its
# congestion estimate also saw a third of its tiles over capacity where
# global route found no overflow, so the top places for timing and wire
# length alone. At a density of 0.45 the logic filled the middle two
# columns' stretch of the spine and left both ends nearly empty, and the
# first routed top had 1,776 of its 2,239 markers there. At 0.36, just
# above the lowest feasible 0.31, it spreads over the whole spine.
set place_density     0.36
set place_bin_grid    256
set place_routability 0
set scan_chain_count  17

# Spares: 46 clusters of 20 cells along the spine, about 2% of the cells
set spare_pitch       {20.0 27.0}
set spare_row_width   4.0
set spare_clock_port  clk
set spare_tie_cell    TIELOx1_ASAP7_75t_L
set spare_cluster [dict create \
  INVx2_ASAP7_75t_L   4 \
  BUFx2_ASAP7_75t_L   2 \
  NAND2x1_ASAP7_75t_L 3 \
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
# Leaves of 16 sinks over 30 um reached 117 ps of slew at the slow corner
# in the spine, against the 60 ps that sign-off allows at the typical one.
set cts_cluster_size     12
set cts_cluster_diameter 20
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
# Setup read 35 ps worse after the second global route than at the repair
# before it, at the ingress clock gates' enables.
set setup_margin         30
set hold_margin          15
# On release 1.0 this margin left 8 hold endpoints of the top under 5 ps
# at FF, scan shift hops between leaves clocked up to 74 ps apart. The
# ECO after routing repairs misses on extracted parasitics and any hold
# under 5 ps. Each round costs passes of the detailed router over the
# whole top; the top's own route ended after its seventh pass.
set eco_setup_margin     0
set eco_hold_margin      5
set eco_droute_iterations 8
# The top's flops wait about 300 ps behind the banks' pins to match the
# banks' own trees, and adjacent scan flops on gated and free branches
# then need many small hold buffers.
set hold_buffer_percent  50

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set min_routing_layer       M2
set max_routing_layer       M7
set min_clock_routing_layer M4
set groute_adjustment       0.25
# The first routed top's markers were mostly end-of-line rules on M2
# (1,028 of 2,239), where the cells' pins are reached. Global routing
# keeps more of M2 and M3 free for them and packs the upper layers more.
set groute_layer_adjustments {M2 0.45 M3 0.35 M4 0.20 M5 0.20 M6 0.20 M7 0.20}
set groute_over_masters     {sue_bank}
set repair_slew_margin      20
set spine_picture           1
# The value is the index of the router's last pass; the router ends
# earlier when no marker is left. Run 12 stopped after its second pass
# (13,193 markers after the first, 1,480 after the second, 1 h 27 min on
# 14 threads); from the fourth pass on, the router rips up only the
# wiring around its markers.
set droute_iterations       24
# Fill goes in every threshold flavour, since a filler must match the
# implant of the cells beside it.
set fill_cells {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
