# ------------------------------------------------------------------
# pictures.tcl
# Pictures of the routed layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join flow $block_name setup.tcl]
source [file join [file dirname [info script]] .. lib pictures.tcl]
read_db [file join $build_dir 6_final.odb]

set picture_dir [file join $build_dir pictures]
file mkdir $picture_dir
set die [[ord::get_db_block] getDieArea]
set die_area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
save_layout_picture [file join $picture_dir ${block_name}_routed.png] $die_area

if {[info exists spine_picture] && $spine_picture} {
  set rows [[ord::get_db_block] getRows]
  set y0 [lindex [lsort -real [lmap row $rows {um [[$row getBBox] yMin]}]] 0]
  set y1 [lindex [lsort -real [lmap row $rows {um [[$row getBBox] yMax]}]] end]
  set spine_area [list [um [$die xMin]] [expr {$y0 - 2.0}] [um [$die xMax]] [expr {$y1 + 2.0}]]
  save_layout_picture [file join $picture_dir ${block_name}_spine_routed.png] $spine_area 0.1
}

# The clock tree alone, over the instances
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
save_image -area $die_area -resolution [picture_area_resolution $die_area] \
  [file join $picture_dir ${block_name}_clock.png]
