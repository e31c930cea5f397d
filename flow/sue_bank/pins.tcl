# ------------------------------------------------------------------
# pins.tcl
# Update-bank pin order on the spine edge
# ------------------------------------------------------------------

set block        [ord::get_db_block]
set tables       [insts_of_master $table_macro]
set queue        [lindex [insts_of_master $queue_macro] 0]
set table_width  [um [[[lindex $tables 0] getMaster] getWidth]]
set queue_x      [um [[$queue getBBox] xMin]]
set queue_width  [um [[$queue getMaster] getWidth]]
set core         [$block getCoreArea]

# Every pin is on the north edge, which faces the spine. Along it, west to
# east: drain rows, pair input right up to the queue macro, then clock and
# reset, control, BIST and scan. Macro columns and the queue stay clear.
set pin_pitch 0.288
set west_groups [list \
  [concat [ports_matching out_valid] [ports_matching out_row*]] \
  [concat [ports_matching in_valid] [ports_matching in_local*] [ports_matching in_value*] [ports_matching in_credit]]]
set east_groups [list \
  [concat [ports_matching clk] [ports_matching rst_n]] \
  [concat [ports_matching cfg_*] [ports_matching cmd_*]] \
  [ports_matching bist_*] \
  [concat [ports_matching scan_en] [ports_matching scan_in*] [ports_matching scan_out*]]]

set placed_pins [concat {*}$west_groups {*}$east_groups]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the pin order"
  }
}

set west_limit [expr {[um [$core xMin]] + $table_width + $macro_keepout}]
set east_limit [expr {[um [$core xMax]] - $table_width - $macro_keepout}]
set pin_gap    1.0

set west_width [expr {[llength [concat {*}$west_groups]] * $pin_pitch + [llength $west_groups] * $pin_gap}]
set position [expr {$queue_x - $west_width}]
if {$position < $west_limit} {
  error "west pin groups run into the west macro column at $position um"
}
foreach group $west_groups {
  set position [expr {[place_pin_row $group top M5 $position $pin_pitch] + $pin_gap}]
}

set position [expr {$queue_x + $queue_width + $pin_gap}]
foreach group $east_groups {
  set position [expr {[place_pin_row $group top M5 $position $pin_pitch] + $pin_gap}]
}
if {$position > $east_limit} {
  error "east pin groups run into the east macro column at $position um"
}
