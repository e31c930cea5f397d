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

# Use of each routing layer inside an area, from the router's congestion
# map. Its cells are too small to judge one by one (a few tracks each), so
# they are averaged over square windows of the given side, in um. Writes
# the worst window, the 99th percentile of windows and the mean of each
# layer as metrics and returns them as a list.
proc report_routing_use {area layers window csv_dir} {
  lassign $area x0 y0 x1 y1
  set figures {}
  foreach layer $layers {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    set csv [file join $csv_dir routing_use_$layer.csv]
    gui::dump_heatmap Routing $csv
    set sums [dict create]
    set stream [open $csv]
    gets $stream header
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] bx0 by0 bx1 by1 value
      if {![string is double -strict $value]} {
        close $stream
        error "$csv: unparsed line: $line"
      }
      set cx [expr {($bx0 + $bx1) / 2.0}]
      set cy [expr {($by0 + $by1) / 2.0}]
      if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
        set key [list [expr {int(($cx - $x0) / $window)}] [expr {int(($cy - $y0) / $window)}]]
        dict lappend sums $key $value
      }
    }
    close $stream
    if {[dict size $sums] == 0} {
      error "$csv: no routing cell inside $area"
    }
    set uses {}
    set total 0.0
    set count 0
    dict for {key values} $sums {
      set sum [tcl::mathop::+ {*}$values]
      lappend uses [expr {$sum / [llength $values]}]
      set total [expr {$total + $sum}]
      incr count [llength $values]
    }
    set uses [lsort -real $uses]
    set worst [lindex $uses end]
    set high  [lindex $uses [expr {int(0.99 * ([llength $uses] - 1))}]]
    set mean  [expr {$total / $count}]
    write_metric routing_use_max_$layer  [format %.1f $worst]
    write_metric routing_use_p99_$layer  [format %.1f $high]
    write_metric routing_use_mean_$layer [format %.1f $mean]
    lappend figures $layer $worst $high $mean
  }
  gui::set_heatmap Routing Layer ""
  return $figures
}

# The box around every row, in um
proc rows_area {} {
  set rows [[ord::get_db_block] getRows]
  return [list \
    [lindex [lsort -real [lmap row $rows {um [[$row getBBox] xMin]}]] 0] \
    [lindex [lsort -real [lmap row $rows {um [[$row getBBox] yMin]}]] 0] \
    [lindex [lsort -real [lmap row $rows {um [[$row getBBox] xMax]}]] end] \
    [lindex [lsort -real [lmap row $rows {um [[$row getBBox] yMax]}]] end]]
}

# Detailed routing stalls where global routing packs a layer, however low
# its average, so the worst use over the rows is reported for each
# signal layer, in windows of ten routing cells by default.
proc report_rows_routing_use {csv_dir {window 5.7}} {
  set tech  [ord::get_db_tech]
  set lowest  [[$tech findLayer $::min_routing_layer] getRoutingLevel]
  set highest [[$tech findLayer $::max_routing_layer] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $lowest && $level <= $highest} {
      lappend layers [$layer getName]
    }
  }
  file mkdir $csv_dir
  foreach {layer worst high mean} [report_routing_use [rows_area] $layers $window $csv_dir] {
    puts [format "routing use over the rows on %-3s in %.1f um windows:\
      worst %5.1f%%, 99th percentile %5.1f%%, mean %5.1f%%" $layer $window $worst $high $mean]
  }
}
