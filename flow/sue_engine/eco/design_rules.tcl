# ------------------------------------------------------------------
# design_rules.tcl
# Slew and capacitance repair on the routed top
# ------------------------------------------------------------------

# The route stage repairs slew and capacitance on global-routing
# estimates with a margin of 20%. On the routed top of run 20 one BUFx2
# that drives nine loads over 146 um read 330 ps at SS against the
# constraints' 320 ps (300 ps on placement parasitics), and sign-off's
# electrical check failed on three of its loads. The ECO stage repairs
# such pins in its round, but judges the nets that it adds only once they
# are routed. This step extracts the database that the ECO stage wrote, in
# a session of its own, and where a pin still breaks a slew or capacitance
# limit, repairs the design rules and routes the changed nets again as the
# ECO stage does. Without a violation it changes nothing.

source [file join [file dirname [info script]] .. .. lib common.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# it runs in a session of its own that writes nothing but the SPEF.
set spef [file join $build_dir 5_eco.spef]
set extract_script [file join $build_dir eco_design_rules_extract.tcl]
set stream [open $extract_script w]
puts $stream [list read_db [file join $build_dir 5_eco.odb]]
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream [list extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]]
puts $stream [list write_spef $spef.partial]
close $stream
file delete -force $spef $spef.partial
if {[catch {exec openroad -no_init -no_splash -exit $extract_script \
               >& [file join $build_dir logs eco_design_rules_extract.log]} message]} {
  error "extraction of 5_eco.odb failed: $message"
}
file rename -force $spef.partial $spef

open_stage_corners 5_eco.odb
constrain_built_tree
foreach corner {slow fast} {
  read_parasitics $spef -corner $corner
}
set block [ord::get_db_block]
set slew_before [sta::max_slew_violation_count]
set cap_before  [sta::max_capacitance_violation_count]
write_metric slew_violations_before $slew_before
write_metric cap_violations_before  $cap_before
puts [format "DESIGN RULES %d slew and %d capacitance violations on the extracted parasitics" \
  $slew_before $cap_before]

# ------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------

# As in the ECO stage: a round passes when its routing adds no marker to
# those that the router's check finds before it. The nets that each
# marker names are kept in ::marker_nets.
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

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set changed {}
if {$slew_before + $cap_before > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set markers_before [router_markers [file join $report_dir eco_design_rules_drc_before.rpt]]
  remove_fillers
  global_route_over_blocks {global_route -start_incremental -allow_congestion}
  repair_design

  # Cells that the repair left alone are locked while the new and resized
  # ones are legalized around them.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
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
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set dirty [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route_over_blocks {global_route -end_incremental -allow_congestion}
  filler_placement $fill_cells
  global_connect
  check_placement
  write_metric design_rules_nets [dict size $dirty]

  if {[llength $changed]} {
    for {set round 0} {1} {incr round} {
      detailed_route -output_drc [file join $report_dir eco_design_rules_drc.rpt] \
        -droute_end_iter $eco_droute_iterations -verbose 1
      set markers_after [router_markers [file join $report_dir eco_design_rules_drc_after.rpt]]
      set new_markers {}
      set marked [dict create]
      foreach marker $markers_after {
        if {$marker ni $markers_before} {
          lappend new_markers $marker
          foreach name [dict get $::marker_nets $marker] {
            dict set marked $name 1
          }
        }
      }
      puts [format "DESIGN RULES route round %d: %d new markers on %d nets" $round \
        [llength $new_markers] [dict size $marked]]
      if {![llength $new_markers] || $round >= 2 || ![dict size $marked]} break

      global_route_over_blocks {global_route -start_incremental -allow_congestion}
      foreach name [dict keys $marked] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "a router marker names net $name, which the database lacks"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      global_route_over_blocks {global_route -end_incremental -allow_congestion}
    }
    write_metric router_markers_after [llength $markers_after]
    write_metric router_violations [llength $new_markers]
    if {[llength $new_markers] > 0} {
      error "the design rule repair's routing left [llength $new_markers] markers that were not there before it"
    }
  }
}
write_metric design_rules_cells [llength $changed]

report_stage
save_stage 5_eco.odb
