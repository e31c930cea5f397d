# ------------------------------------------------------------------
# pins.tcl
# Top-level pins on the south and west edges
# ------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set banks [insts_of_master $bank_master]

# Tracks of a vertical layer between x0 and x1 that no supply strap below
# y_limit covers, at least pitch apart.
proc free_tracks {layer_name x0 x1 y_limit pitch count} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin lines step
  set clearance [expr {[dbu 0.1] + [$layer getWidth] / 2}]
  set covered {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] eq $layer && [$box yMin] < [dbu $y_limit]} {
          lappend covered [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  set tracks {}
  set track [expr {$origin + int(ceil(([dbu $x0] - $origin) / double($step))) * $step}]
  set next $track
  while {[llength $tracks] < $count} {
    if {$track > [dbu $x1]} {
      error "only [llength $tracks] of $count free $layer_name tracks between $x0 and $x1 um"
    }
    set free [expr {$track >= $next}]
    foreach span $covered {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks [um $track]
      set next [expr {$track + [dbu $pitch]}]
    }
    incr track $step
  }
  return $tracks
}

# ------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------

# Ingress lanes 2k and 2k+1 and drain slot k enter under bank k on M7,
# which crosses the lower bank to the spine, between the bank grid's
# middle straps (middle_x0 is the power grid's). Clock, reset and the
# stream handshakes enter at the centre, through the middle channel.
set bus_pitch 0.256
set spine_y0  [um [[[lindex $banks 0] getBBox] yMax]]
set placed_pins {}
foreach inst [lrange $banks 0 3] {
  regexp {(\d+)$} [$inst getName] -> column
  set lanes {}
  for {set bit [expr {128 * $column}]} {$bit < 128 * ($column + 1)} {incr bit} {
    lappend lanes "ing_data\[$bit\]"
  }
  set slot {}
  for {set bit [expr {64 * $column}]} {$bit < 64 * ($column + 1)} {incr bit} {
    lappend slot "drn_data\[$bit\]"
  }
  set names [concat $lanes $slot]
  set box   [$inst getBBox]
  set x0    [expr {[um [$box xMin]] + $middle_x0}]
  set x1    [expr {[um [$box xMax]] - $middle_x0}]
  place_pins_at $names bottom M7 [free_tracks M7 $x0 $x1 $spine_y0 $bus_pitch [llength $names]]
  lappend placed_pins {*}$names
}

set centre_names [concat [ports_matching clk] [ports_matching rst_n] [ports_matching ing_valid] \
  [ports_matching ing_ready] [ports_matching drn_valid] [ports_matching drn_ready] [ports_matching drn_last]]
set centre_x [expr {[um [$die xCenter]] - [llength $centre_names] * $bus_pitch / 2}]
place_pins_at $centre_names bottom M7 [free_tracks M7 $centre_x [expr {$centre_x + 4.0}] $spine_y0 $bus_pitch [llength $centre_names]]
lappend placed_pins {*}$centre_names

# ------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------

# Register port and test pins face the register block and BIST controller
# at the west end of the spine.
set west_pitch 0.288
set west_names [concat [ports_matching reg_*] [ports_matching test_mode] [ports_matching scan_en] \
  [ports_matching scan_in*] [ports_matching scan_out*] [ports_matching mbist_*]]
set west_start [expr {$spine_y0 + 2.0}]
set west_end   [place_pin_row $west_names left M4 $west_start $west_pitch]
if {$west_end > [um [[[lindex $banks 4] getBBox] yMin]] - 1.0} {
  error "west pins run past the spine at $west_end um"
}
lappend placed_pins {*}$west_names

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place on the edges"
  }
}
