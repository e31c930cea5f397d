# ------------------------------------------------------------------
# lane_clocks.tcl
# Ingress lane clock gates of a top database
# ------------------------------------------------------------------

# Run in OpenROAD from the project's root with BLOCK=sue_engine, BUILD_DIR,
# PLATFORM_DIR, SDC_DIR and NUM_CORES set, LANE_DB naming a stage database
# and LANE_SPEF its parasitics if it is routed. Without LANE_SPEF the
# parasitics are estimated from the database's global route, or from
# placement with LANE_ESTIMATE=placement. Timing is read in func mode at SS.

source flow/lib/common.tcl
source flow/sue_engine/setup.tcl

if {![file exists $::env(LANE_DB)]} {
  puts stderr "lane_clocks: $::env(LANE_DB) is missing"
  exit 1
}
read_db $::env(LANE_DB)
read_libraries slow
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_parasitics
if {[info exists ::env(LANE_SPEF)]} {
  read_spef $::env(LANE_SPEF)
  set source "extracted"
} elseif {[info exists ::env(LANE_ESTIMATE)] && $::env(LANE_ESTIMATE) eq "placement"} {
  estimate_parasitics -placement
  set source "placement"
} else {
  estimate_parasitics -global_routing
  set source "global route"
}

# ------------------------------------------------------------------
# Gates and their registers
# ------------------------------------------------------------------

proc registers_behind {pin} {
  set registers {}
  set nets [list [get_nets -of_objects $pin]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend registers $load
      }
    }
  }
  return $registers
}

puts [format "lane clock gates, SS, func, %s parasitics, %s" $source $::env(LANE_DB)]
puts [format "%-5s %9s %10s %10s %10s %10s" lane gate_ps mean_ps min_ps max_ps enable_ps]
for {set lane 0} {$lane < 8} {incr lane} {
  set gate "u_ingress.g_lane\\\[$lane\\\].u_write_gate.u_icg"
  set clock_pin [get_pins $gate/CLK]
  set arrivals [lmap pin [registers_behind [get_pins $gate/GCLK]] {
    get_property $pin arrival_max_rise
  }]
  if {![llength $arrivals]} {
    puts stderr "lane_clocks: no register behind $gate"
    exit 1
  }
  set paths [find_timing_paths -through [get_pins $gate/ENA] -path_delay max]
  if {![llength $paths]} {
    puts stderr "lane_clocks: no timed path to $gate/ENA"
    exit 1
  }
  # A later query frees the path, so its slack is read at once.
  set enable_slack [get_property [lindex $paths 0] slack]
  puts [format "%-5d %9.1f %10.1f %10.1f %10.1f %10.1f" $lane \
    [get_property $clock_pin arrival_max_rise] \
    [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    $enable_slack]
}
