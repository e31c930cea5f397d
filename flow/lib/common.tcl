# ------------------------------------------------------------------
# common.tcl
# Paths, views and shared procedures of the flow
# ------------------------------------------------------------------

set block_name   $::env(BLOCK)
set platform_dir $::env(PLATFORM_DIR)
set build_dir    [file join $::env(BUILD_DIR) $block_name]
set report_dir   [file join $build_dir reports]
set stage_start  [clock seconds]
file mkdir $report_dir

set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

# ------------------------------------------------------------------
# Platform views
# ------------------------------------------------------------------

# LVT first, as in synthesis, so flops, taps and clock buffers are LVT
set vt_tags {L R SL}
set tap_cell TAPCELL_ASAP7_75t_L

set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}

proc cell_libraries {corner} {
  global platform_dir vt_tags
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $vt_tags {
    set vt_name [expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}]
    foreach group {AO INVBUF OA SIMPLE} {
      set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
      lappend files [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt_name}_${process}_nldm_${date}.lib.gz]
    }
    lappend files [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_${vt_name}_${process}_nldm_220123.lib]
  }
  return $files
}

# Reads the standard cells and the block's own macro views of one corner.
proc read_libraries {corner} {
  global macro_libs
  foreach file [concat [cell_libraries $corner] [dict get $macro_libs $corner]] {
    read_liberty $file
  }
}

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
}

# ------------------------------------------------------------------
# Timing setup
# ------------------------------------------------------------------

proc set_parasitics {} {
  global platform_dir
  source [file join $platform_dir setRC.tcl]
  # The platform leaves M8 and M9 without resistance, which stops any
  # grid analysis; values from the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

proc set_dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

# The repair's own design rules. The partition's timing views carry no
# transition limit, so nets that a bank drives get the cells' 320 ps here.
# A fanout limit makes repair build trees on the scan enable and other
# wide nets, where it strung serial chains of buffers before.
proc set_design_rules {} {
  set_max_transition 320 [current_design]
  set_max_fanout 24 [current_design]
}

proc read_constraints {mode} {
  global block_name
  set sdc [file join $::env(SDC_DIR) $block_name $mode.sdc]
  if {![file exists $sdc]} {
    error "constraints $sdc are missing"
  }
  read_sdc $sdc
}

# Parasitics that name a net or pin the database lacks leave that net on
# wire load estimates without an error, so any warning while reading, or
# a loaded net without parasitics, stops the stage. Drivers whose nets
# have no load are only counted.
proc read_parasitics {spef args} {
  utl::teeStringBegin
  read_spef {*}$args $spef
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING [^\]]+\].*$} $log]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings reading $spef, the first: [lindex $warnings 0]"
  }

  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]
  set drivers {}
  set counts {}
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      lappend counts $count
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend drivers $pin
    } elseif {[string trim $line] ne ""} {
      error "parasitic annotation report: unparsed line: $line"
    }
  }
  if {[llength $counts] != 2 || [tcl::mathop::+ {*}$counts] != [llength $drivers]} {
    error "parasitic annotation report of $spef is incomplete"
  }
  set loaded 0
  foreach pin $drivers {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      puts "unannotated loaded net [get_full_name $net], driver $pin"
      incr loaded
    }
  }
  if {$loaded} {
    error "$loaded loaded nets have no parasitics in $spef"
  }
  puts [format "PARASITICS %s read, %d unloaded drivers without parasitics" $spef [llength $drivers]]
}

# ------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------

proc open_stage {file} {
  global build_dir
  set path [file join $build_dir $file]
  if {![file exists $path]} {
    error "stage database $path is missing"
  }
  read_db $path
  read_libraries slow
  read_constraints flow
  set_parasitics
  set_dont_use_cells
  set_design_rules
}

# From the clock tree on, stages repair at the slow and fast corners at once.
proc open_stage_corners {file} {
  global build_dir macro_libs
  set path [file join $build_dir $file]
  if {![file exists $path]} {
    error "stage database $path is missing"
  }
  read_db $path
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat [cell_libraries $corner] [dict get $macro_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  read_constraints flow
  set_parasitics
  set_dont_use_cells
  set_design_rules
}

# Routing layers and the global router's capacity adjustment, one value
# for every layer and any of its own in groute_layer_adjustments.
proc set_routing_resources {} {
  global min_routing_layer max_routing_layer min_clock_routing_layer groute_adjustment
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
  if {[info exists ::groute_layer_adjustments]} {
    dict for {layer adjustment} $::groute_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
}

# The SDC's port budgets follow the built tree (at_mean_arrival), so it is
# read again once the tree stands.
proc constrain_built_tree {} {
  set ::clock_tree_built 1
  read_constraints flow
  set_propagated_clock [all_clocks]
}

# Written under a temporary name first, so a failed stage leaves no database.
proc save_stage {file} {
  global build_dir block_name stage_start
  set path [file join $build_dir $file]
  write_db $path.partial
  file rename -force $path.partial $path
  set seconds [expr {[clock seconds] - $stage_start}]
  puts [format "STAGE %s %s written after %d s" $block_name $file $seconds]
  write_metric runtime_s $seconds
}

proc stage_name {} {
  return $::env(STAGE)
}

# Metrics go to reports/<stage>.metrics, one "name value" a line.
proc write_metric {name value} {
  global report_dir
  set fh [open [file join $report_dir [stage_name].metrics] a]
  puts $fh "$name $value"
  close $fh
  puts [format "METRIC %-24s %s" $name $value]
}

proc reset_metrics {} {
  global report_dir
  file delete [file join $report_dir [stage_name].metrics]
}

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc insts_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Area in um2 of standard cells (with taps) and of block macros.
proc placed_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[um [$core dx]] * [um [$core dy]]}]
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

proc report_stage {} {
  global report_dir
  set stage [stage_name]
  lassign [placed_areas] cells macros
  set utilization [expr {($cells + $macros) / [core_area]}]
  write_metric instances [llength [[ord::get_db_block] getInsts]]
  write_metric cell_area_um2 [format %.1f $cells]
  write_metric macro_area_um2 [format %.1f $macros]
  write_metric utilization [format %.4f $utilization]
  write_metric setup_wns_ps [format %.1f [sta::worst_slack -max]]
  write_metric setup_tns_ps [format %.1f [sta::total_negative_slack -max]]

  set path [file join $report_dir $stage.timing.rpt]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_cell_usage -file [file join $report_dir $stage.cells.rpt]
}

# Setup and hold at each corner of a session that holds both.
proc report_corners {} {
  global report_dir
  set stage [stage_name]
  foreach corner {slow fast} {
    write_metric setup_wns_ps_$corner [format %.1f [sta::worst_slack -corner $corner -max]]
    write_metric hold_wns_ps_$corner  [format %.1f [sta::worst_slack -corner $corner -min]]
    set path [file join $report_dir $stage.$corner.timing.rpt]
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $path
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 >> $path
    report_clock_skew -scenes $corner -digits 1 >> $path
  }
  write_metric hold_tns_ps [format %.1f [sta::total_negative_slack -min]]
}

# Port names that match a pattern, buses in ascending bit order.
proc ports_matching {pattern} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      lappend keyed [list $base $bit $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -index 0 $sorted]
  set names {}
  foreach entry $sorted {
    lappend names [lindex $entry 2]
  }
  return $names
}

# A hard placement blockage around an instance, tied to it.
proc add_keepout {inst margin} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x1 [expr {max([um [$box xMin]] - $margin, [um [$core xMin]])}]
  set y1 [expr {max([um [$box yMin]] - $margin, [um [$core yMin]])}]
  set x2 [expr {min([um [$box xMax]] + $margin, [um [$core xMax]])}]
  set y2 [expr {min([um [$box yMax]] + $margin, [um [$core yMax]])}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -inst [$inst getName]
}

# Places ports in the given order along one die edge, each at the nearest
# track of its layer to the given position (west to east, south to north).
proc place_pins_at {names edge layer_name positions} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set die   [$block getDieArea]
  set width [$layer getWidth]
  set depth [expr {max(84, int(ceil(1.2e6 * [$layer getArea] / $width / 2.0)) * 2)}]
  if {$edge in {top bottom}} {
    lassign [$grid getGridPatternX 0] origin count step
    set size [list [um $width] [um $depth]]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set size [list [um $depth] [um $width]]
  }
  foreach name $names position $positions {
    set track [expr {$origin + round(([dbu $position] - $origin) / double($step)) * $step}]
    switch $edge {
      top    { set location [list [um $track] [um [expr {[$die yMax] - $depth / 2}]]] }
      bottom { set location [list [um $track] [um [expr {[$die yMin] + $depth / 2}]]] }
      left   { set location [list [um [expr {[$die xMin] + $depth / 2}]] [um $track]] }
      right  { set location [list [um [expr {[$die xMax] - $depth / 2}]] [um $track]] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
  }
}

# Evenly spaced pins from a start position; returns the position after
# the last pin.
proc place_pin_row {names edge layer_name start pitch} {
  set positions {}
  set position $start
  foreach name $names {
    lappend positions $position
    set position [expr {$position + $pitch}]
  }
  place_pins_at $names $edge $layer_name $positions
  return $position
}

# The global router blocks every routing layer over an instance of a CLASS
# BLOCK master, the layers above the master's obstructions too: over the
# banks it found no M7 track, and the top's buses went round them through
# the channels. The masters named in groute_over_masters are CORE while
# the router builds its grid, and BLOCK again before anything else runs.
proc global_route_over_blocks {command} {
  set retyped {}
  if {[info exists ::groute_over_masters]} {
    foreach name $::groute_over_masters {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL" || ![$master isBlock]} {
        error "groute_over_masters names $name, which is no block master"
      }
      $master setType CORE
      lappend retyped $master
    }
  }
  catch {uplevel 1 $command} result options
  foreach master $retyped {
    $master setType BLOCK
  }
  return -options $options $result
}
