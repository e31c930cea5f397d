# ------------------------------------------------------------------
# pin_table.tcl
# Pin table of one level from its final database
# ------------------------------------------------------------------

# Run in OpenROAD with BLOCK, PIN_DB and PIN_TABLE set. Exits 1, and
# writes no table, when a pin has no shape, is not placed or does not
# reach the outline.

set block_name $::env(BLOCK)
set db_path    $::env(PIN_DB)
set table_path $::env(PIN_TABLE)

proc fail {message} {
  puts stderr "pin_table: $message"
  exit 1
}

if {![file exists $db_path]} {
  fail "database $db_path is missing"
}
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "database $db_path holds no block"
}
if {[$block getName] ne $block_name} {
  fail "database $db_path holds [$block getName], not $block_name"
}
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set signal_rows {}
set supply_rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [dict get {INPUT in OUTPUT out INOUT inout FEEDTHRU feedthrough} [$bterm getIoType]]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name has no shape"
  }

  set boxes {}
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      fail "pin $name is not placed ([$bpin getPlacementStatus])"
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape"
  }

  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach box $boxes {
      lappend layers [[$box getTechLayer] getName]
    }
    lappend supply_rows [list $name [string tolower [$bterm getSigType]] [join [lsort -unique $layers] ", "] [llength $boxes]]
    continue
  }

  # A signal pin is one shape on one layer at the outline.
  if {[llength $boxes] != 1} {
    fail "signal pin $name has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edges {}
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[llength $edges] != 1} {
    fail "signal pin $name at [um [$box xMin]] [um [$box yMin]] does not reach exactly one edge of the outline"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set along [expr {[lindex $edges 0] in {north south} ? $x : $y}]
  lappend signal_rows [list [lindex $edges 0] $along $name $direction $layer [um $x] [um $y]]
}
if {[llength $signal_rows] == 0} {
  fail "database $db_path has no signal pins"
}

# Each edge in turn, west to east or south to north along it.
set ordered {}
foreach edge {north south west east} {
  set on_edge {}
  foreach row $signal_rows {
    if {[lindex $row 0] eq $edge} {
      lappend on_edge $row
    }
  }
  set order 0
  foreach row [lsort -real -index 1 $on_edge] {
    lassign $row side along name direction layer x y
    incr order
    lappend ordered [list $side $order $name $direction $layer $x $y]
  }
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

# An RST simple table with columns as wide as their widest entry.
proc rst_table {header rows} {
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  foreach row $rows {
    set column 0
    foreach value $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $value])}]
      incr column
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set lines [list [join $rule "  "]]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq {}} {
      lappend lines [join $rule "  "]
      continue
    }
    set cells {}
    foreach value $row width $widths {
      lappend cells [format "%-*s" $width $value]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines [join $rule "  "]
  return [join $lines \n]
}

set edge_counts {}
foreach row $ordered {
  dict incr edge_counts [lindex $row 0]
}
if {[dict size $edge_counts] == 1} {
  set placement "all on the [dict keys $edge_counts] edge"
} else {
  set edge_words {}
  dict for {edge count} $edge_counts {
    lappend edge_words "$count on the $edge edge"
  }
  set placement "[join [lrange $edge_words 0 end-1] {, }] and [lindex $edge_words end]"
}

set title "$block_name pins"
set text [list \
  ".. ============================================================================" \
  ".. [file tail $table_path]" \
  ".. Pin table of $block_name" \
  ".. ============================================================================" \
  ".. Generated by scripts/pin_table.tcl from $db_path. Do not edit." \
  "" \
  [string repeat = [string length $title]] \
  $title \
  [string repeat = [string length $title]] \
  "" \
  "This table is read from the final database of $block_name, whose outline is" \
  "[um [$die dx]] x [um [$die dy]] um. Positions are pin centres in um, in the block's own" \
  "coordinates with the origin at the lower left corner of the outline, as" \
  "placed R0. The order counts along each edge from west to east or from" \
  "south to north." \
  "" \
  "" \
  "1 Signal pins" \
  "=============" \
  "" \
  "The [llength $ordered] signal pins, $placement," \
  "are listed in the following table." \
  "" \
  [rst_table {Edge Order Pin Direction Layer X Y} $ordered] \
  "" \
  "" \
  "2 Supply pins" \
  "=============" \
  "" \
  "The supply pins are listed in the following table." \
  "" \
  [rst_table {Pin Use Layer Shapes} [lsort -index 0 $supply_rows]] \
  ""]

set channel [open $table_path.partial w]
puts -nonewline $channel [join $text \n]
close $channel
file rename -force $table_path.partial $table_path
puts "pin_table: [llength $ordered] signal and [llength $supply_rows] supply pins written to $table_path"
