# ------------------------------------------------------------------
# ir.tcl
# Static IR drop of one supply net under a given load
# ------------------------------------------------------------------

# Run by power_checks.py in an offscreen OpenROAD GUI session, with the
# settings in IR_* variables of the environment. No Liberty is read, so
# each instance draws exactly the power that IR_LOAD gives it.

proc setting {name} {
  if {![info exists ::env($name)]} {
    error "setting $name is missing"
  }
  return $::env($name)
}

proc read_rows {path} {
  set channel [open $path]
  set rows {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend rows $line
    }
  }
  close $channel
  return $rows
}

read_db [setting IR_DB]
set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set net_name [setting IR_NET]
set net      [$block findNet $net_name]
set stem     [setting IR_OUT]
if {$net eq "NULL"} {
  error "net $net_name is missing"
}
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Resistances and voltages
# ------------------------------------------------------------------

foreach row [read_rows [setting IR_OHMS]] {
  lassign $row layer ohms
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    error "layer $layer is missing"
  }
  $found setResistance $ohms
}

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage [setting IR_VOLTS]
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# ------------------------------------------------------------------
# Load
# ------------------------------------------------------------------

# Names are compared without escapes, as the timer writes them.
set watts_of [dict create]
foreach row [read_rows [setting IR_LOAD]] {
  regexp {^(\S+)\s+(\S+)} $row -> name watts
  dict set watts_of $name $watts
}
set loaded $watts_of
set given 0
set total_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts_of $name]} continue
  set watts [dict get $watts_of $name]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  dict unset watts_of $name
  incr given
  set total_watts [expr {$total_watts + $watts}]
}
if {[dict size $watts_of]} {
  error "the load names [dict size $watts_of] instances that the database does not hold, such as [lindex [dict keys $watts_of] 0]"
}
puts [format "LOAD %d instances %.6f W" $given $total_watts]

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

proc box_um {box} {
  global units
  list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]
}

# A source is a square of the strap's width on the strap under its
# point, stretched along the strap to the nearest via, because the
# solver drops a source that covers none of its nodes.
proc source_box {layer x y} {
  global net units
  set x_dbu [expr {round($x * $units)}]
  set y_dbu [expr {round($y * $units)}]
  set strap ""
  set vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$via ne "NULL" && ([[$via getTopLayer] getName] eq $layer || [[$via getBottomLayer] getName] eq $layer)} {
          lappend vias $box
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne $layer} continue
      if {[$box xMin] <= $x_dbu && $x_dbu <= [$box xMax] && [$box yMin] <= $y_dbu && $y_dbu <= [$box yMax]} {
        set strap $box
      }
    }
  }
  if {$strap eq ""} {
    error "source $layer $x $y lies on no wire of [$net getName]"
  }
  set half [expr {min([$strap getDX], [$strap getDY]) / 2}]
  set x0 [expr {max([$strap xMin], $x_dbu - $half)}]
  set y0 [expr {max([$strap yMin], $y_dbu - $half)}]
  set x1 [expr {min([$strap xMax], $x_dbu + $half)}]
  set y1 [expr {min([$strap yMax], $y_dbu + $half)}]
  set best ""
  foreach via $vias {
    set cx [expr {([$via xMin] + [$via xMax]) / 2}]
    set cy [expr {([$via yMin] + [$via yMax]) / 2}]
    if {$cx < [$strap xMin] || $cx > [$strap xMax] || $cy < [$strap yMin] || $cy > [$strap yMax]} continue
    set distance [expr {hypot($cx - $x_dbu, $cy - $y_dbu)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  if {$best eq ""} {
    error "no via reaches the strap under source $layer $x $y"
  }
  lassign $best distance cx cy
  set x0 [expr {min($x0, $cx - 1)}]
  set y0 [expr {min($y0, $cy - 1)}]
  set x1 [expr {max($x1, $cx + 1)}]
  set y1 [expr {max($y1, $cy + 1)}]
  return [list $x0 $y0 $x1 $y1]
}

set sources {}
set sources_file [setting IR_SOURCES]
if {$sources_file ne ""} {
  foreach row [read_rows $sources_file] {
    lassign $row source_net layer x y
    if {$source_net eq $net_name} {
      lappend sources [list $layer [source_box $layer $x $y]]
    }
  }
  set described "[llength $sources] source points of $sources_file"
} else {
  set top_level -1
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] == $top_level} {
          lappend sources [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }
  set described "[llength $sources] pin shapes on routing level $top_level"
}
if {![llength $sources]} {
  error "$net_name has no source"
}
puts "SOURCES $net_name $described"

# The solver feeds a net over all of its pins, so the pins become plain
# wires and the sources become the only pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_source]
}
set pin [odb::dbBPin_create $port]
foreach source $sources {
  lassign $source layer box
  odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
}
$pin setPlacementStatus FIRM

# ------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------

analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv

# ------------------------------------------------------------------
# Worst drop
# ------------------------------------------------------------------

# The worst loaded instance of the voltage file. With IR_BANK_DROP set,
# each copy of IR_BANK_MASTER also gets that drop inside the bank added
# to the drop at its own node, because the drops of the levels add.
set nominal [expr {[$net getSigType] eq "POWER" ? [setting IR_VOLTS] : 0.0}]
set bank_drop ""
if {[info exists ::env(IR_BANK_DROP)] && $::env(IR_BANK_DROP) ne ""} {
  set bank_drop $::env(IR_BANK_DROP)
}
set worst {}
set combined {}
set copies {}
set channel [open $stem.voltage.csv]
set columns [split [gets $channel] ,]
set name_column [lsearch $columns Instance]
set x_column [lsearch $columns "X location"]
set y_column [lsearch $columns "Y location"]
set volts_column [lsearch $columns Voltage]
if {-1 in [list $name_column $x_column $y_column $volts_column]} {
  error "$stem.voltage.csv has no Instance, X location, Y location and Voltage columns"
}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  set name [string map {\\ {}} [string trim [lindex $fields $name_column]]]
  if {![dict exists $loaded $name]} continue
  set drop [expr {abs([lindex $fields $volts_column] - $nominal)}]
  set x [string trim [lindex $fields $x_column]]
  set y [string trim [lindex $fields $y_column]]
  if {$worst eq "" || $drop > [lindex $worst 0]} {
    set worst [list $drop $name $x $y]
  }
  if {$bank_drop eq ""} continue
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq [setting IR_BANK_MASTER]} {
    if {![dict exists $copies $name] || $drop > [lindex [dict get $copies $name] 0]} {
      dict set copies $name [list $drop $inst]
    }
    set drop [expr {$drop + $bank_drop}]
  }
  if {$combined eq "" || $drop > [lindex $combined 0]} {
    set combined [list $drop $name $x $y]
  }
}
close $channel
if {$worst eq ""} {
  error "$stem.voltage.csv holds no voltage of a loaded instance"
}
puts [format "WORST %.9f %s %s %s" {*}$worst]
if {$bank_drop ne ""} {
  if {![dict size $copies]} {
    error "no instance of [setting IR_BANK_MASTER] is in $stem.voltage.csv"
  }
  puts [format "COMBINED %.9f %s %s %s" {*}$combined]
}

# ------------------------------------------------------------------
# Maps
# ------------------------------------------------------------------

# One map for each layer of IR_MAP_LAYERS, the first written as
# STEM.png, the others as STEM_LAYER.png, on bins of about 1/100 of the
# die. A band under the die holds the lines of IR_CAPTION and the worst
# drop, whose place is marked on the map.
set die [$block getDieArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set die_span [expr {max($die_x1 - $die_x0, $die_y1 - $die_y0)}]
set bin [expr {max(1.0, round($die_span / 100.0))}]
set resolution [expr {$die_span / 1400.0}]
set caption [split [string trim [setting IR_CAPTION]] \n]
set design [$block getName]

proc drop_text {drop} {
  format "%.2f mV (%.3f%%)" [expr {$drop * 1e3}] [expr {100.0 * $drop / [setting IR_VOLTS]}]
}

proc save_map {path lines worst} {
  global die_x0 die_y0 die_x1 die_y1 resolution
  set line_height [expr {22 * $resolution}]
  set band [expr {([llength $lines] + 1) * $line_height}]
  set y [expr {$die_y0 - 0.5 * $line_height}]
  foreach line $lines {
    add_label -position [list [expr {$die_x0 + 8 * $resolution}] $y] -anchor "top left" -color white -size 11 $line
    set y [expr {$y - $line_height}]
  }
  lassign $worst drop name x y
  set anchor [expr {$y > $die_y1 - 0.05 * ($die_y1 - $die_y0) ? "top" : "bottom"}]
  set anchor "$anchor [expr {$x > $die_x1 - 0.3 * ($die_x1 - $die_x0) ? "right" : "left"}]"
  add_label -position [list $x $y] -anchor center -color white -size 28 "+"
  add_label -position [list $x $y] -anchor $anchor -color white -size 12 "   worst [drop_text $drop]   "
  save_image -area [list $die_x0 [expr {$die_y0 - $band}] $die_x1 $die_y1] -resolution $resolution $path
  gui::clear_labels
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_heatmap IRDrop Net $net_name
gui::set_heatmap IRDrop ShowLegend 1
gui::set_heatmap IRDrop GridX $bin
gui::set_heatmap IRDrop GridY $bin
set first 1
foreach layer [setting IR_MAP_LAYERS] {
  gui::set_heatmap IRDrop Layer $layer
  gui::set_heatmap IRDrop rebuild
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  set path [expr {$first ? "$stem.png" : "${stem}_$layer.png"}]
  set lines [list "$design $net_name, drop on $layer" {*}$caption]
  lappend lines "Worst drop [drop_text [lindex $worst 0]] at [lindex $worst 1] ([lindex $worst 2], [lindex $worst 3]) um"
  save_map $path $lines $worst
  puts "MAP $layer $path"
  set first 0
}

# both levels: each bank copy labelled with its node's drop, the drop
# inside the bank and their sum
if {$bank_drop ne ""} {
  set layer [lindex [setting IR_MAP_LAYERS] end]
  gui::set_heatmap IRDrop Layer $layer
  gui::set_heatmap IRDrop rebuild
  dict for {name entry} $copies {
    lassign $entry drop inst
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    add_label -position [list [expr {($x0 + $x1) / 2}] [expr {0.6 * $y0 + 0.4 * $y1}]] -anchor center -color white -size 11 \
      [format "%s: %.2f + %.2f = %.2f mV" $name [expr {$drop * 1e3}] [expr {$bank_drop * 1e3}] [expr {($drop + $bank_drop) * 1e3}]]
  }
  set lines [list "$design and banks $net_name, top grid drop on $layer, each bank copy labelled top + bank = sum" {*}$caption]
  lappend lines "Drop inside the bank [drop_text $bank_drop], the bank's own worst under the same load"
  lappend lines "Worst drop of both levels [drop_text [lindex $combined 0]] at [lindex $combined 1] ([lindex $combined 2], [lindex $combined 3]) um"
  save_map ${stem}_combined.png $lines $combined
  puts "MAP combined ${stem}_combined.png"
}
