# ------------------------------------------------------------------
# spare_eco.tcl
# Spare inverter pair patched into a net in metal
# ------------------------------------------------------------------

# Run in OpenROAD from the checkout with SPARE_ECO_DB, a routed final
# database, and SPARE_ECO_OUT, a build folder of its own. The patched
# 6_final.odb, .def, .v, .spef and .gds are written to SPARE_ECO_OUT/BLOCK.
# Optional: BLOCK (sue_bank), SPARE_ECO_SPEF (6_final.spef beside the
# database), SPARE_ECO_CLUSTER, SPARE_ECO_SLACK_PS (200) and
# SPARE_ECO_DROUTE_ITERATIONS (the block's ECO setting).
foreach {name value} {BLOCK sue_bank PLATFORM_DIR /opt/orfs/flow/platforms/asap7 NUM_CORES 4
                      SDC_DIR constraints STAGE spare_eco} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set db_path    [file normalize $::env(SPARE_ECO_DB)]
set ::env(BUILD_DIR) [file normalize $::env(SPARE_ECO_OUT)]
set spef_path  [file join [file dirname $db_path] 6_final.spef]
if {[info exists ::env(SPARE_ECO_SPEF)]} {
  set spef_path [file normalize $::env(SPARE_ECO_SPEF)]
}
set slack_floor 200.0
if {[info exists ::env(SPARE_ECO_SLACK_PS)]} {
  set slack_floor $::env(SPARE_ECO_SLACK_PS)
}

source flow/lib/common.tcl
source [file join flow $block_name setup.tcl]
reset_metrics
if {[file normalize [file join $build_dir 6_final.odb]] eq $db_path} {
  error "spare_eco: SPARE_ECO_OUT would overwrite $db_path"
}
foreach path [list $db_path $spef_path] {
  if {![file exists $path]} {
    error "spare_eco: $path is missing"
  }
}
file delete {*}[glob -nocomplain [file join $build_dir 6_final.*]]

open_stage_corners $db_path
constrain_built_tree
foreach corner {slow fast} {
  read_parasitics $spef_path -corner $corner
}
set block [ord::get_db_block]
set_routing_resources

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_path {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------
# Free spare inverters by cluster
# ------------------------------------------------------------------

# A spare inverter is free while its input is on its cluster's tie net and
# its output is open.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> cluster index]} continue
  if {![string match INV* [[$inst getMaster] getName]]} continue
  set tie [$block findNet spare_${cluster}_tie]
  if {$tie eq "NULL" || [[$inst findITerm A] getNet] ne $tie || [[$inst findITerm Y] getNet] ne "NULL"} continue
  dict lappend free $cluster [list $index $inst]
}
set pairs [dict create]
dict for {cluster entries} $free {
  if {[llength $entries] < 2} continue
  set chosen {}
  foreach entry [lrange [lsort -integer -index 0 $entries] 0 1] {
    lappend chosen [lindex $entry 1]
  }
  dict set pairs $cluster $chosen
}
if {[info exists ::env(SPARE_ECO_CLUSTER)]} {
  set only $::env(SPARE_ECO_CLUSTER)
  if {![dict exists $pairs $only]} {
    error "spare_eco: cluster $only has no two free inverters"
  }
  set pairs [dict create $only [dict get $pairs $only]]
}
if {![dict size $pairs]} {
  error "spare_eco: no cluster of [$block getName] has two free inverters"
}
puts "SPARE_ECO [dict size $pairs] clusters with two free inverters or more"

# ------------------------------------------------------------------
# Candidate nets
# ------------------------------------------------------------------

# Scan nets: those from the scan ports through buffers and inverters (the
# enable's tree), and any net that reaches an SI or SE pin.
set scan_nets [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $scan_nets [$net getName]]} continue
  dict set scan_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
}

# A data net has one driver, a logic gate, and one to four loads, each a
# data input of a gate or the D pin of a flop. Supply, clock, scan, port,
# macro, tie, spare and dont_touch nets are left out.
set pair_centres [dict create]
dict for {cluster pair} $pairs {
  lassign [centre [lindex $pair 0]] x0 y0
  lassign [centre [lindex $pair 1]] x1 y1
  dict set pair_centres $cluster [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set candidates {}
set data_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
  if {[llength [$net getBTerms]] || [dict exists $scan_nets [$net getName]]} continue
  set driver ""
  set loads {}
  set usable 1
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(spare|eco|clkbuf|clksplit|delaybuf)_} [$inst getName]] ||
        [regexp {^(ICG|TIE)} $master]} {
      set usable 0
      break
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {$driver ne "" || [regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        set usable 0
        break
      }
      set driver $iterm
    } elseif {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ne "CLOCK" && $pin ni {CLK SI SE}} {
      lappend loads $iterm
    } else {
      set usable 0
      break
    }
  }
  if {!$usable || $driver eq "" || [llength $loads] < 1 || [llength $loads] > 4} continue
  if {[sta::is_clock [sta::find_pin [pin_path $driver]]]} continue
  incr data_nets

  # Reach: the largest Manhattan distance from the pair's centre to a cell
  # of the net, so that the whole net lies near the cluster.
  set points [list [centre [$driver getInst]]]
  foreach load $loads {
    lappend points [centre [$load getInst]]
  }
  dict for {cluster point} $pair_centres {
    lassign $point px py
    set reach 0
    foreach point $points {
      lassign $point x y
      set reach [expr {max($reach, abs($x - $px) + abs($y - $py))}]
    }
    lappend candidates [list $reach $cluster [$net getName] $net $driver $loads]
  }
}
puts "SPARE_ECO $data_nets data nets of one to four loads"

# ------------------------------------------------------------------
# Choice
# ------------------------------------------------------------------

# The cluster and net of least reach whose driver has more than the floor
# of setup and hold slack at both corners. Every path through the net
# passes its driver, so the driver's slack is the net's.
proc slack_text {slack} {
  if {[string is double -strict $slack] && $slack < 1e20} {
    return [format %.1f $slack]
  }
  return $slack
}

set choice {}
set rejected 0
foreach candidate [lsort -real -index 0 [lsort -index 2 [lsort -integer -index 1 $candidates]]] {
  lassign $candidate reach cluster name net driver loads
  set pin   [sta::find_pin [pin_path $driver]]
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] ||
      $setup > 1e20 || $hold > 1e20} {
    set verdict "untimed"
  } elseif {$setup <= $slack_floor || $hold <= $slack_floor} {
    set verdict "under the floor"
  } else {
    set choice [list $reach $cluster $name $net $driver $loads $setup $hold]
    break
  }
  if {$rejected < 10} {
    puts [format "SPARE_ECO rejected %s (cluster %s, reach %.2f um): setup %s ps, hold %s ps, %s" \
            $name $cluster [um $reach] [slack_text $setup] [slack_text $hold] $verdict]
  }
  incr rejected
}
if {![llength $choice]} {
  error "spare_eco: no data net has more than $slack_floor ps of setup and hold slack"
}
lassign $choice reach cluster net_name net driver loads setup_before hold_before
lassign [dict get $pairs $cluster] first second
puts [format "SPARE_ECO chose %s in cluster %d: reach %.2f um, %d loads, setup %.1f ps, hold %.1f ps" \
        $net_name $cluster [um $reach] [llength $loads] $setup_before $hold_before]
puts [format "SPARE_ECO %d nearer data nets rejected (floor %.0f ps)" $rejected $slack_floor]
puts "SPARE_ECO driver [pin_path $driver] ([[[$driver getInst] getMaster] getName])"
foreach load $loads {
  puts "SPARE_ECO load   [pin_path $load] ([[[$load getInst] getMaster] getName])"
}
puts "SPARE_ECO inverters [$first getName] and [$second getName] ([[$first getMaster] getName])"
write_metric spare_eco_cluster $cluster
write_metric spare_eco_net $net_name
write_metric spare_eco_setup_ps_before [format %.1f $setup_before]
write_metric spare_eco_hold_ps_before [format %.1f $hold_before]

# ------------------------------------------------------------------
# Router markers before the change
# ------------------------------------------------------------------

# As in the flow's ECO stage: the router's check of a database read back
# from disk finds markers that its own run did not report, so the patch
# passes when its routing adds none to those found before it.
# The nets that each marker names are kept in ::marker_nets.
proc router_markers {report} {
  drt::check_drc_cmd $report 0 0 0 0 ""
  set markers {}
  set type ""
  set nets {}
  set ::marker_nets [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set nets {}
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      continue
    }
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s+on Layer (\S+)} \
           $line -> x0 y0 x1 y1 layer] && $type ne ""} {
      set marker [list $type $layer $x0 $y0 $x1 $y1]
      lappend markers $marker
      dict lappend ::marker_nets $marker {*}$nets
      set type ""
      continue
    }
    if {[string trim $line] ne ""} {
      close $stream
      error "$report: unparsed line: $line"
    }
  }
  close $stream
  return $markers
}

set markers_before [router_markers [file join $report_dir spare_eco_drc_before.rpt]]
write_metric router_markers_before [llength $markers_before]

# Every cell's master, place and orientation, to show afterwards that the
# patch moved, added and removed nothing.
set placement_before [dict create]
foreach inst [$block getInsts] {
  dict set placement_before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

global_route_over_blocks {global_route -start_incremental -allow_congestion}

set tie [$block findNet spare_${cluster}_tie]
$tie setDoNotTouch 0
foreach inst [list $first $second] {
  $inst setDoNotTouch 0
  [$inst findITerm A] disconnect
}

# The used spares are renamed eco_<cluster>_<index> once routed, since the
# detailed router keeps the names that it read. Their output nets take the
# new names already.
set eco_names {}
foreach inst [list $first $second] {
  lappend eco_names [regsub {^spare_} [$inst getName] eco_]
}
set middle [odb::dbNet_create $block [lindex $eco_names 0]_y]
set output [odb::dbNet_create $block [lindex $eco_names 1]_y]
if {$middle eq "NULL" || $output eq "NULL"} {
  error "spare_eco: a net named [lindex $eco_names 0]_y or [lindex $eco_names 1]_y exists"
}
foreach load $loads {
  $load disconnect
  $load connect $output
}
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $output

# The pair keeps dont_touch, so that no later repair removes it as a
# redundant pair of inverters.
foreach item [list $tie $first $second] {
  $item setDoNotTouch 1
}

set touched [list $net $tie $middle $output]
foreach item $touched {
  set wire [$item getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route_over_blocks {global_route -end_incremental -allow_congestion}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# The router works over the whole die, around the markers that it finds
# there too, and can leave a few of its own on nets that the patch did not
# touch: SPARE_ECO_DROUTE_ITERATIONS then gives it more passes than the
# flow's ECO stage.
set droute_iterations $eco_droute_iterations
if {[info exists ::env(SPARE_ECO_DROUTE_ITERATIONS)]} {
  set droute_iterations $::env(SPARE_ECO_DROUTE_ITERATIONS)
}
# As in the flow's ECO stage, the nets that new markers name lose their
# wires and are routed again, up to two more times: on run 19 the router
# left five markers on one net that the patch did not touch.
write_metric spare_eco_nets [llength $touched]
for {set round 0} {1} {incr round} {
  detailed_route -output_drc [file join $report_dir spare_eco_drc.rpt] \
    -droute_end_iter $droute_iterations -verbose 1
  set markers_after [router_markers [file join $report_dir spare_eco_drc_after.rpt]]
  set new_markers 0
  set marked [dict create]
  foreach marker $markers_after {
    if {$marker ni $markers_before} {
      puts "SPARE_ECO round $round new marker $marker"
      incr new_markers
      foreach name [dict get $::marker_nets $marker] {
        dict set marked $name 1
      }
    }
  }
  if {!$new_markers || $round >= 2 || ![dict size $marked]} break

  global_route_over_blocks {global_route -start_incremental -allow_congestion}
  foreach name [dict keys $marked] {
    set marked_net [$block findNet $name]
    if {$marked_net eq "NULL"} {
      error "spare_eco: a router marker names net $name, which the database lacks"
    }
    puts "SPARE_ECO round $round: $name routed again"
    set wire [$marked_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route_over_blocks {global_route -end_incremental -allow_congestion}
}
write_metric router_violations [detailed_route_num_drvs]
write_metric spare_eco_route_rounds [expr {$round + 1}]
write_metric router_markers_after [llength $markers_after]
write_metric router_markers_new $new_markers

set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $placement_before $inst] || [dict get $placement_before $inst] ne $now} {
    lappend changed [$inst getName]
  }
}
set cell_count [llength [$block getInsts]]

# So that the spare table's checks still hold every spare_* cell to a tied
# input and an open output.
foreach inst [list $first $second] name $eco_names {
  set old [$inst getName]
  if {![$inst rename $name]} {
    error "spare_eco: $old cannot be renamed $name"
  }
  puts "SPARE_ECO renamed $old $name"
}

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches. A patch
# that fails leaves only the .partial database, to be looked at.
set final_db [file join $build_dir 6_final.odb]
write_db $final_db.partial
if {$new_markers > 0} {
  error "spare_eco: the patch's routing left $new_markers markers that were not there before it"
}
if {[llength $changed] || $cell_count != [dict size $placement_before]} {
  error "spare_eco: $cell_count cells against [dict size $placement_before] before, changed: [lrange $changed 0 9]"
}
puts "SPARE_ECO [dict size $placement_before] cells in the same places, masters and orientations"
file rename -force $final_db.partial $final_db
write_def [file join $build_dir 6_final.def]
write_verilog [file join $build_dir 6_final.v]
set chains [file join [file dirname $db_path] scan_chains.txt]
if {[file exists $chains]} {
  file copy -force $chains [file join $build_dir scan_chains.txt]
}

# ------------------------------------------------------------------
# Parasitics and slack
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 6_final.spef]
foreach corner {slow fast} {
  read_parasitics [file join $build_dir 6_final.spef] -corner $corner
}

set pin [sta::find_pin [pin_path $driver]]
set setup_after [get_property $pin slack_max]
set hold_after  [get_property $pin slack_min]
puts [format "SPARE_ECO %s: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
        $net_name $setup_before $setup_after $hold_before $hold_after]
write_metric spare_eco_setup_ps_after [format %.1f $setup_after]
write_metric spare_eco_hold_ps_after [format %.1f $hold_after]
report_checks -through [sta::find_pin [$second getName]/Y] -path_delay max -fields {slew cap} -digits 1 \
  > [file join $report_dir spare_eco.timing.rpt]
report_checks -through [sta::find_pin [$second getName]/Y] -path_delay min -digits 1 \
  >> [file join $report_dir spare_eco.timing.rpt]
report_corners

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# As the flow streams it: KLayout reads the DEF with LEFs found by paths
# from the DEF's folder, so the technology file is written for this folder.
set flow_utils [file normalize [file join $platform_dir .. .. util]]
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
puts [exec python3 [file join $flow_utils generate_klayout_tech.py] \
  --template [file join $platform_dir KLayout asap7.lyt] --output [file join $build_dir klayout.lyt] \
  --reference-dir $build_dir --lef-files {*}$lefs 2>@1]
set cell_gds [lsort [glob [file join $platform_dir gds asap7sc7p5t_28_*_220121a.gds]]]
set ::env(GDS_ALLOW_EMPTY) fake.*
set ::env(QT_QPA_PLATFORM) offscreen
set gds_log [file join $build_dir logs gds.log]
file mkdir [file dirname $gds_log]
set gds [file join $build_dir 6_final.gds]
set partial_gds [file join $build_dir 6_final.partial.gds]
if {[catch {exec klayout -zz -rd design_name=$block_name -rd in_def=[file join $build_dir 6_final.def] \
               -rd in_files=[join $cell_gds] -rd seal_file= -rd layer_map= \
               -rd out_file=$partial_gds -rd tech_file=[file join $build_dir klayout.lyt] \
               -r [file join $flow_utils def2stream.py] >& $gds_log}]} {
  error "spare_eco: KLayout did not stream the GDS ($gds_log)"
}
set stream [open $gds_log]
set log [read $stream]
close $stream
if {[string match "*Macro not found in LEF*" $log]} {
  error "spare_eco: the DEF names a macro that no LEF of the technology file gives ($gds_log)"
}
file rename -force $partial_gds $gds
puts [format "SPARE_ECO %s written after %d s" $build_dir [expr {[clock seconds] - $stage_start}]]
