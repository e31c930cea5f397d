# ============================================================================
# move_macro.tcl
# Bad input for the floorplan check: one macro misplaced
# ============================================================================

# Reads IN_DB and writes OUT_DB with the macro nearest the core's lower
# left corner moved half a site west and half its height plus half a row
# north. On the placed bank that puts the table macro past the core edge,
# off the site grid and the M4 tracks, and over the macro above it. The
# floorplan check must fail on each.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set first_row [lindex [$block getRows] 0]

set macro ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {[$box xMin] - [$core xMin] + [$box yMin] - [$core yMin]}]
  if {$macro eq "" || $distance < $nearest} {
    set macro $inst
    set nearest $distance
  }
}

set dx [expr {-[[$first_row getSite] getWidth] / 2}]
set dy [expr {[[$macro getMaster] getHeight] / 2 + [[$first_row getSite] getHeight] / 2}]
lassign [$macro getLocation] x y
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $dx}] [expr {$y + $dy}]
$macro setPlacementStatus $status
puts "moved [$macro getName] by $dx $dy database units to [$macro getLocation]"
write_db $::env(OUT_DB)
