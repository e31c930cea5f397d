# ------------------------------------------------------------------
# floorplan.tcl
# Update-bank outline, macros, keep-outs and pins
# ------------------------------------------------------------------

set block [ord::get_db_block]
set site  asap7sc7p5t

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Sized from the scan netlist, cells plus macros over the core. The two
# stacked table macros and their keep-outs set the least height.
lassign [placed_areas] cell_area macro_area
set tables [insts_of_master $table_macro]
set queue  [lindex [insts_of_master $queue_macro] 0]
if {[llength $tables] != 4 || $queue eq ""} {
  error "expected four $table_macro and one $queue_macro, found [llength $tables] and [llength $queue]"
}
set table_width  [um [[[lindex $tables 0] getMaster] getWidth]]
set table_height [um [[[lindex $tables 0] getMaster] getHeight]]

set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set height    [expr {sqrt($core_area * $aspect_ratio)}]
set height    [expr {max($height, 2 * $table_height + 4 * $macro_keepout)}]
set height    [snap_up $height 0.540]
set width     [snap_up [expr {$core_area / $height}] 0.054]

# The die's margin holds the outer half of the edge rows' rails. It keeps
# the rows on the M2 track period and the sites on the M1 track pitch.
set core_x0 0.432
set core_y0 0.540
set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]
set die_x1  [expr {$core_x1 + $core_x0}]
set die_y1  [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [file join $platform_dir openRoad make_tracks.tcl]

write_metric cell_area_synth_um2 [format %.1f $cell_area]
write_metric core_width_um  [format %.3f $width]
write_metric core_height_um [format %.3f $height]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Table macros stand in two columns of two, flush with the core edges.
# Their pins are all on the LEF's west edge, so the west column is
# mirrored to face them inward. Locations go on the M4 track pitch.
set column_x [dict create MY [snap_up $core_x0 0.048] R0 [snap_down [expr {$core_x1 - $table_width}] 0.048]]
set row_y    [list [snap_up $core_y0 0.048] [snap_down [expr {$core_y1 - $table_height}] 0.048]]
foreach inst $tables orient {MY MY R0 R0} row {0 1 0 1} {
  place_macro -macro_name [$inst getName] \
    -location [list [dict get $column_x $orient] [lindex $row_y $row]] \
    -orientation $orient
}

# The queue macro stands at the pin edge just east of the centre, its pins
# facing west to the input register and the combiner.
set queue_width  [um [[$queue getMaster] getWidth]]
set queue_height [um [[$queue getMaster] getHeight]]
set queue_x [snap_down [expr {($core_x0 + $core_x1) / 2 + 2.0}] 0.048]
set queue_y [snap_down [expr {$core_y1 - $queue_height}] 0.048]
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation R0

foreach inst [concat $tables [list $queue]] {
  $inst setPlacementStatus FIRM
  add_keepout $inst $macro_keepout
}

# The gap between the stacked table macros lies behind their pin edges,
# where a cell would stand far from all its nets. A soft blockage keeps the
# placer out; a hard one would fail the endcaps that the rows there take.
set gap_y0 [expr {[lindex $row_y 0] + $table_height}]
set gap_y1 [lindex $row_y 1]
create_blockage -soft -region [list $core_x0 $gap_y0 [expr {[dict get $column_x MY] + $table_width}] $gap_y1]
create_blockage -soft -region [list [dict get $column_x R0] $gap_y0 $core_x1 $gap_y1]
