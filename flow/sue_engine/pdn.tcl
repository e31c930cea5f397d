# ------------------------------------------------------------------
# pdn.tcl
# Top-level power grid from the bumps to rails and banks
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Spine and supply layers
# ------------------------------------------------------------------

# Rails and M5/M6 straps serve the spine's rows. M7 runs up the spine and
# the channels, and M8 and M9 carry supply only, under the bumps. Each M5
# strap takes a via stack down to every rail of its net, and at a 5.4 um
# pitch the first routed top had 303 M3 spacing markers beside those
# stacks, so the M5 straps stand 10.8 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6-M7 and M8-M9 arrays break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 8 -max_columns 8

# ------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------

# The banks' supply pins are their M6 straps, reached by M7 straps of a
# grid of their own, which replaces the core grid's M7 over each bank. The
# straps are densest over the SRAM columns at the bank's west and east
# edges. Over the middle, where the ingress and drain buses cross the lower
# banks on M7, five pairs leave the bus tracks free between them.
#
# The drop analysis draws a hardened block's current from the middle of
# each of its supply pin shapes, which is the bank's centre line. The
# middle pair stands on that line, so the drawn current reaches M7 there
# rather than along 23 um of the bank's own M6 straps.
set bank_width   [um [[[lindex [insts_of_master $bank_master] 0] getMaster] getWidth]]
set column_pitch 2.7
set column_pairs 7
set pair_width   [expr {2 * 0.544 + 0.64}]
set column_span  [expr {($column_pairs - 1) * $column_pitch + $pair_width}]
set middle_x0    [expr {0.8 + $column_span + 1.0}]
set middle_pitch [expr {($bank_width - 2 * $middle_x0 - $pair_width) / 4.0}]

define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.64 -pitch $column_pitch \
  -offset 0.8 -number_of_straps $column_pairs
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.64 -pitch $middle_pitch \
  -offset $middle_x0 -number_of_straps 5
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.64 -pitch $column_pitch \
  -offset [expr {$bank_width - 0.8 - $column_span}] -number_of_straps $column_pairs
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid banks -layers {M7 M8}

pdngen

# ------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------

# VDD and VSS bumps alternate on a square pitch over the die and are the
# grid's only feed points. Each bump feeds every M9 strap of its net along
# the strap's overlap with its pad, so the bump list holds points 1.6 um
# apart over that overlap, written as "net layer x y" in um.
set block   [ord::get_db_block]
set die     [$block getDieArea]
set columns [expr {int([um [$die dx]] / $bump_pitch)}]
set rows    [expr {int([um [$die dy]] / $bump_pitch)}]
set x0      [expr {([um [$die dx]] - ($columns - 1) * $bump_pitch) / 2}]
set y0      [expr {([um [$die dy]] - ($rows - 1) * $bump_pitch) / 2}]
set m9      [[ord::get_db_tech] findLayer M9]
set point_pitch 1.6

set strap_boxes [dict create]
foreach net_name {VDD VSS} {
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  dict set strap_boxes $net_name $boxes
}

set bump_file [file join $build_dir bumps.txt]
set channel [open $bump_file.partial w]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    set points 0
    foreach box [dict get $strap_boxes $net_name] {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > $x - $bump_pad / 2 && $bx0 < $x + $bump_pad / 2 && $by0 <= $y && $by1 >= $y} {
        set px0 [expr {max($bx0, $x - $bump_pad / 2) + $point_pitch / 2}]
        set px1 [expr {min($bx1, $x + $bump_pad / 2) - $point_pitch / 2}]
        set py0 [expr {max($by0, $y - $bump_pad / 2) + $point_pitch / 2}]
        set py1 [expr {min($by1, $y + $bump_pad / 2) - $point_pitch / 2}]
        for {set py $py0} {$py <= $py1 + 1e-6} {set py [expr {$py + $point_pitch}]} {
          for {set px $px0} {$px <= $px1 + 1e-6} {set px [expr {$px + $point_pitch}]} {
            puts $channel [format "%s M9 %.3f %.3f" $net_name $px $py]
            incr points
          }
        }
      }
    }
    if {$points == 0} {
      error "no $net_name strap on M9 under the bump at $x $y"
    }
  }
}
close $channel
file rename -force $bump_file.partial $bump_file
write_metric bumps [expr {$rows * $columns}]
