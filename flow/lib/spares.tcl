# ------------------------------------------------------------------
# spares.tcl
# Spare cell clusters for metal-only fixes
# ------------------------------------------------------------------

# Spares are named spare_<cluster>_<index>. Scan stitching and the chain
# counts leave that prefix out, and each cluster's inputs hang on its own
# tie-low net, spare_<cluster>_tie.
set spare_prefix spare_

proc is_spare {inst} {
  string match ${::spare_prefix}* [$inst getName]
}

# The span that every row of the level covers, so that the grid stays
# inside the logic area: the bank's rows stop at its table macros and the
# top's rows are the spine's.
proc spare_area {} {
  set x0 -Inf
  set x1 Inf
  set y0 Inf
  set y1 -Inf
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {[dict exists $spans $y]} {
      lassign [dict get $spans $y] low high
      dict set spans $y [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
    } else {
      dict set spans $y [list [$box xMin] [$box xMax]]
    }
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  dict for {y span} $spans {
    set x0 [expr {max($x0, [lindex $span 0])}]
    set x1 [expr {min($x1, [lindex $span 1])}]
  }
  list [um $x0] [um $y0] [um $x1] [um $y1]
}

# Points at the middle of equal cells of about the given pitch.
proc spare_axis {low high pitch} {
  set count [expr {max(1, round(($high - $low) / $pitch))}]
  set step  [expr {($high - $low) / $count}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [expr {$low + ($index + 0.5) * $step}]
  }
  return $points
}

proc spare_blocked {x y margin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [um [$box xMin]] - $margin && $x < [um [$box xMax]] + $margin &&
        $y > [um [$box yMin]] - $margin && $y < [um [$box yMax]] + $margin} {
      return 1
    }
  }
  return 0
}

# Sinks of the clock port before the tree, where the tree builder gives
# each spare flop the leaf nearest to it.
proc spare_clock_net {} {
  set bterm [[ord::get_db_block] findBTerm $::spare_clock_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on clock port $::spare_clock_port"
  }
  $bterm getNet
}

proc insert_spares {} {
  global spare_pitch spare_cluster spare_prefix spare_tie_cell spare_row_width
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set clock [spare_clock_net]
  set tie   [$db findMaster $spare_tie_cell]

  lassign [spare_area] x0 y0 x1 y1
  set xs [spare_axis $x0 $x1 [lindex $spare_pitch 0]]
  set ys [spare_axis $y0 $y1 [lindex $spare_pitch 1]]
  puts [format "SPARE area %.1f %.1f %.1f %.1f, grid %d by %d" $x0 $y0 $x1 $y1 [llength $xs] [llength $ys]]

  set cluster 0
  set cells 0
  set flops 0
  set spares {}
  foreach y $ys {
    foreach x $xs {
      if {[spare_blocked $x $y 4.0]} {
        puts [format "SPARE point %.1f %.1f lies on a macro or its keep-out, skipped" $x $y]
        continue
      }
      set net [odb::dbNet_create $block ${spare_prefix}${cluster}_tie]
      set tie_inst [odb::dbInst_create $block $tie ${spare_prefix}${cluster}_0]
      [$tie_inst findITerm L] connect $net

      # Cells go in rows of about spare_row_width from the point; the
      # placer legalizes them with the logic around.
      set members [list $tie_inst]
      set index 1
      dict for {master_name count} $spare_cluster {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "spares: no master $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
          set inst [odb::dbInst_create $block $master ${spare_prefix}${cluster}_$index]
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
            if {[$mterm getSigType] eq "CLOCK"} {
              $iterm connect $clock
            } else {
              $iterm connect $net
            }
          }
          lappend members $inst
          incr index
        }
      }

      $net setDoNotTouch 1

      set row_x [dbu $x]
      set row_y [dbu $y]
      set left  $row_x
      foreach inst $members {
        if {$row_x - $left > [dbu $spare_row_width]} {
          set row_x $left
          set row_y [expr {$row_y + [[$inst getMaster] getHeight]}]
        }
        $inst setLocation $row_x $row_y
        $inst setPlacementStatus PLACED
        set row_x [expr {$row_x + [[$inst getMaster] getWidth]}]
        lappend spares $inst
        incr cells
      }
      incr cluster
    }
  }

  # Supplies go on first, since global_connect passes dont_touch cells
  # by. Flops stay free: a dont_touch flop stops the tree builder.
  global_connect
  foreach inst $spares {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
    } else {
      $inst setDoNotTouch 1
    }
  }
  puts "SPARE $cells cells in $cluster clusters, $flops of them flops"
  write_metric spare_clusters $cluster
  write_metric spare_cells $cells
  write_metric spare_flops $flops
}
