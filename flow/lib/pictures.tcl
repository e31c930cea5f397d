# ------------------------------------------------------------------
# pictures.tcl
# Layout and congestion pictures from a GUI session
# ------------------------------------------------------------------

# The GUI runs on the offscreen platform; save_image then needs an
# explicit area, in um.
proc picture_area_resolution {area} {
  lassign $area x0 y0 x1 y1
  return [expr {max($x1 - $x0, $y1 - $y0) / 1400.0}]
}

proc save_layout_picture {path area {resolution ""}} {
  if {$resolution eq ""} {
    set resolution [picture_area_resolution $area]
  }
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -resolution $resolution $path
}

proc save_congestion_picture {path area} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -resolution [picture_area_resolution $area] $path
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
}
