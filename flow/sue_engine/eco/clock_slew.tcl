# ------------------------------------------------------------------
# clock_slew.tcl
# Clock leaf drivers upsized on the routed top
# ------------------------------------------------------------------

# Sign-off holds every clock pin to 60 ps of slew at the typical corner,
# which the flow does not load. On run 14 seven register clock pins stood
# over it (65.8 ps at most), on two leaf nets 94 and 131 um wide. Each
# leaf whose worst sink reads over clock_slew_limit at TT on the extracted
# parasitics gets a stronger driver of the same footprint family, the
# smallest that brings it under the limit, or the strongest. The new
# cells are legalized with every other cell locked, and only the nets on
# cells that changed or moved are routed again.

source [file join [file dirname [info script]] .. .. lib common.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics

set clock_slew_limit   55.0
set clock_leaf_drivers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The routed database's parasitics serve only if the timing ECO before
# this step changed nothing.
set eco_log [file join $build_dir logs eco.log]
set eco_cells ""
set stream [open $eco_log]
while {[gets $stream line] >= 0} {
  regexp {^METRIC eco_cells\s+(\d+)} $line -> eco_cells
}
close $stream
if {$eco_cells eq ""} {
  error "$eco_log gives no eco_cells metric"
}
if {$eco_cells != 0} {
  error "the timing ECO changed $eco_cells cells, so 5_route.spef no longer matches 5_eco.odb"
}

# The typical corner alone is loaded, so that a pin's slew is its TT value.
read_db [file join $build_dir 5_eco.odb]
foreach lib [concat [cell_libraries typical] [file join $bank_views ${bank_master}_typical.lib]] {
  read_liberty $lib
}
read_constraints flow
set_parasitics
constrain_built_tree
read_spef [file join $build_dir 5_route.spef]
set_routing_resources
# The router's own check finds markers in any routed database read back
# from disk, which sign-off's routing check and deck pass (about 600 in
# the first 40% of the top's first pass here, 265 on the signed-off bank)
# and which its later passes do not clear. One pass routes the changed
# nets; sign-off judges the result.
set clock_eco_droute_iterations 0

# ------------------------------------------------------------------
# Leaves over the limit
# ------------------------------------------------------------------

# Register and clock gate clock pins only: a trunk net's loads are buffers,
# whose input slew sign-off does not hold to the limit.
proc leaf_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set resized {}
foreach net [get_nets -hierarchical clknet_*] {
  set slew [leaf_slew $net]
  if {$slew <= $clock_slew_limit} continue
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set master [get_property $driver ref_name]
  set step [lsearch -exact $clock_leaf_drivers $master]
  set now $slew
  if {$step < 0} {
    puts [format "CLOCK %s %.1f ps at TT, driven by %s, which is not resized here" \
      [get_full_name $net] $slew $master]
    continue
  }
  foreach stronger [lrange $clock_leaf_drivers [expr {$step + 1}] end] {
    replace_cell $driver $stronger
    set now [leaf_slew $net]
    if {$now <= $clock_slew_limit} break
  }
  puts [format "CLOCK %s %.1f ps at TT: %s from %s to %s, %.1f ps" [get_full_name $net] $slew \
    [get_full_name $driver] $master [get_property $driver ref_name] $now]
  lappend resized [sta::sta_to_db_inst $driver]
}
write_metric clock_drivers_resized [llength $resized]

# ------------------------------------------------------------------
# Legalization and routing
# ------------------------------------------------------------------

if {[llength $resized]} {
  remove_fillers
  global_route_over_blocks {global_route -start_incremental -allow_congestion}

  # The tree's buffers stand FIRM; a resized one is freed to move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $resized $inst] >= 0} {
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set dirty [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_metric clock_eco_nets [dict size $dirty]
  global_route_over_blocks {global_route -end_incremental -allow_congestion}

  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route -output_drc [file join $report_dir clock_eco_drc.rpt] \
    -droute_end_iter $clock_eco_droute_iterations -verbose 1
  write_metric router_violations [detailed_route_num_drvs]
}

save_stage 5_eco.odb
