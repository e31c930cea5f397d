# ------------------------------------------------------------------
# floorplan.tcl
# Top-level outline, bank placement, keep-outs and spine rows
# ------------------------------------------------------------------

set block [ord::get_db_block]
set site  asap7sc7p5t

set banks [insts_of_master $bank_master]
if {[llength $banks] != 2 * $bank_columns} {
  error "expected [expr {2 * $bank_columns}] instances of $bank_master, found [llength $banks]"
}
set bank_width  [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Banks sit on the site grid, which is also a whole number of M3 and M5
# track pitches, so every bank's pins land on the top's tracks. Rows of the
# upper banks stay on the M2 track period.
set column_x {}
set x [snap_up $die_margin 0.432]
for {set column 0} {$column < $bank_columns} {incr column} {
  lappend column_x $x
  set x [snap_up [expr {$x + $bank_width + $bank_channel}] 0.432]
}
set lower_y [snap_up $die_margin 0.540]
set upper_y [snap_up [expr {$lower_y + $bank_height + $spine_height}] 0.540]

# The core ends at the banks' outer edges, so the margins carry no strap
# and the south buses enter on any free M7 track.
set core_x0 [lindex $column_x 0]
set core_x1 [expr {[lindex $column_x end] + $bank_width}]
set core_y1 [expr {$upper_y + $bank_height}]
set die_x1  [snap_up [expr {$core_x1 + $die_margin}] 0.432]
set die_y1  [snap_up [expr {$core_y1 + $die_margin}] 0.540]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $lower_y $core_x1 $core_y1]
source [file join $platform_dir openRoad make_tracks.tcl]

write_metric die_width_um  $die_x1
write_metric die_height_um $die_y1

# ------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------

# Bank k stands in the lower row and bank k+4 above it, mirrored so both
# rows face the spine with their pin edge.
foreach inst $banks {
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "bank instance [$inst getName] has no index"
  }
  set column [expr {$index % $bank_columns}]
  if {$index < $bank_columns} {
    set location [list [lindex $column_x $column] $lower_y]
    set orient R0
  } else {
    set location [list [lindex $column_x $column] $upper_y]
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orient
  $inst setPlacementStatus FIRM
  add_keepout $inst $macro_keepout
}

# ------------------------------------------------------------------
# Spine rows
# ------------------------------------------------------------------

# Every top cell belongs in the spine: its registers sit at a bank's column
# and the ingress crosses the lower banks on M7 without a repeater. Rows in
# the channels and margins are removed rather than blocked, so that no tap,
# filler or repair buffer can land there.
set spine_y0 [expr {$lower_y + $bank_height + $macro_keepout}]
set spine_y1 [expr {$upper_y - $macro_keepout}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $spine_y0 - 1e-3 || [um [$box yMax]] > $spine_y1 + 1e-3} {
    odb::dbRow_destroy $row
  }
}

write_metric spine_height_um [format %.3f [expr {$upper_y - $lower_y - $bank_height}]]
