# ------------------------------------------------------------------
# hold_census.tcl
# Hold endpoints near zero and worst paths by mode
# ------------------------------------------------------------------

# Run from the repository root as 'openroad -no_init -no_splash -exit
# scripts/hold_census.tcl' with CENSUS_LEVEL and CENSUS_CORNER set. Exits 1
# on a negative hold slack, a missing file, a session without a result or
# a loaded net without parasitics.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source scripts/clock_gate_views.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

set level        [setting CENSUS_LEVEL sue_bank]
set corner       [setting CENSUS_CORNER FF]
set build_root   [setting BUILD_DIR build]
set threads      [setting CENSUS_THREADS 4]
set census_dir   [setting CENSUS_REPORT_DIR $build_root/hold_census]
set macro_paths  [setting CENSUS_MACRO_PATHS 0]
set near_margin  5.0

if {$level ni {sue_bank sue_engine}} {
  puts "CENSUS_ERROR level $level is neither sue_bank nor sue_engine"
  exit 1
}
if {$macro_paths && $level ne "sue_bank"} {
  puts "CENSUS_ERROR the SRAM read paths are the bank's, not those of $level"
  exit 1
}
if {![dict exists {FF fast TT typical SS slow} $corner]} {
  puts "CENSUS_ERROR corner $corner is none of FF, TT and SS"
  exit 1
}
set view [dict get {FF fast TT typical SS slow} $corner]

# Sign-off extracts each corner into parasitics/<corner>.spef; a build
# without a sign-off run has the final stage's SPEF only.
set signoff_spef [file join $build_root signoff $level parasitics $corner.spef]
if {[file exists $signoff_spef]} {
  set spef [setting CENSUS_SPEF $signoff_spef]
} else {
  set spef [setting CENSUS_SPEF [file join $build_root $level 6_final.spef]]
}
set odb [file join $build_root $level 6_final.odb]

# The modes and their SDC files are those that sign-off times.
proc signoff_modes {level} {
  set channel [open [file join signoff $level.toml] r]
  set modes {}
  set inside 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\[} $line]} {
      set inside [expr {[string trim $line] eq "\[\[mode\]\]"}]
      set name ""
    } elseif {$inside && [regexp {^name\s*=\s*"([^"]+)"} $line -> name]} {
      continue
    } elseif {$inside && [regexp {^sdc\s*=\s*\[([^\]]*)\]} $line -> files]} {
      if {$name eq ""} {
        error "signoff/$level.toml gives a mode's sdc ahead of its name"
      }
      dict set modes $name [regexp -all -inline {[^",\s]+} $files]
    }
  }
  close $channel
  if {![dict size $modes]} {
    error "signoff/$level.toml names no mode"
  }
  return $modes
}
set all_modes [signoff_modes $level]
set modes [setting CENSUS_MODES [dict keys $all_modes]]

if {[info exists ::env(CENSUS_SESSION)]} {
  set mode $::env(CENSUS_SESSION)
  set report_base [file join $census_dir ${level}_${corner}_$mode]

  proc give_up {message} {
    global level corner mode
    puts "CENSUS_ERROR $level $corner $mode $message"
    exit 1
  }

  # ------------------------------------------------------------------
  # Views and layout
  # ------------------------------------------------------------------

  set ::env(BLOCK)        $level
  set ::env(BUILD_DIR)    $build_root
  set ::env(NUM_CORES)    $threads
  set ::env(PLATFORM_DIR) [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
  source flow/lib/common.tcl
  source flow/$level/setup.tcl

  # The top's settings name the bank's slow and fast views only.
  if {![dict exists $macro_libs $view]} {
    dict set macro_libs $view [list [file join $bank_views ${bank_master}_$view.lib]]
  }

  set sdc_files [dict get $all_modes $mode]
  set missing {}
  foreach file [concat [cell_libraries $view] [dict get $macro_libs $view] [list $odb $spef] $sdc_files] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    give_up "missing files: [join $missing {, }]"
  }

  # The SEQ views are copies whose clock gates pass the clock in shift.
  set libraries [concat [cell_libraries $view] [dict get $macro_libs $view]]
  if {[catch {write_clock_gate_views $libraries [file join $census_dir liberty]} libraries]} {
    give_up "clock-gate views: $libraries"
  }
  foreach file $libraries {
    read_liberty $file
  }
  read_db $odb
  read_spef $spef

  # ------------------------------------------------------------------
  # Constraints
  # ------------------------------------------------------------------

  # The SDC's port budgets read the built tree, and loads that it sets
  # reach nets already reduced from the parasitics only when they are
  # read again.
  set ::clock_tree_built 1
  foreach file $sdc_files {
    if {[catch {uplevel #0 [list source $file]} message]} {
      give_up "$file: $message"
    }
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef

  # Drivers without parasitics whose nets reach a load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set sections [regexp -all -inline -line {^Found \d+ (?:partially )?unannotated drivers\.$} $annotation]
  if {[llength $sections] != 2} {
    give_up "report_parasitic_annotation gave [llength $sections] of its two sections"
  }

  # Drivers are indented by one space, their unannotated loads by two. An
  # input port counts as loaded.
  set partial_at [string first "partially unannotated" $annotation]
  set unannotated 0
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} [string range $annotation 0 $partial_at]] {
    if {![llength [get_pins -quiet $name]] && [llength [get_ports -quiet $name]]} {
      incr unannotated
    }
    foreach pin [get_pins -quiet $name] {
      set net [$pin net]
      if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr unannotated
      }
    }
  }
  set partial [llength [regexp -all -inline -line {^ \S+$} [string range $annotation $partial_at end]]]
  if {$unannotated || $partial} {
    give_up "$unannotated loaded drivers without parasitics and $partial partly annotated in $spef"
  }

  # ------------------------------------------------------------------
  # Census
  # ------------------------------------------------------------------

  # Clock latency at the pin that launched the path, relative to its
  # edge; for an input port, the arrival there.
  proc launch_arrival {end} {
    set start [get_property $end startpoint]
    set clock [get_property $end startpoint_clock]
    set vertex [lindex [$start vertices] 0]
    set arrival ""
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "Reg Clk to Q"} {
        continue
      }
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      set mark [expr {$transition eq "rise" ? "^" : "v"}]
      set paths [[lindex [[$edge from_pin] vertices] 0] path_iterator $transition min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 3] eq [get_name $clock] && [lindex [$path tag] 4] eq $mark} {
          set time [expr {[$path arrival] - [$clock time $transition]}]
          if {$arrival eq "" || $time < $arrival} {
            set arrival $time
          }
        }
      }
      $paths finish
    }
    $edges finish
    if {$arrival eq ""} {
      set arrival [[[$end path] start_path] arrival]
    }
    return $arrival
  }

  proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
  }

  # One slack an endpoint, the worst over its clocks and checks
  set slacks {}
  set worst ""
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set slack [$end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
    if {$worst eq "" || $slack < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    give_up "no constrained hold endpoint"
  }

  # A register whose active clock edge never arrives has no check at all.
  # With scan_en held high the kit's own clock-gate views pass only the
  # falling edge in OpenSTA, so the registers behind them go untimed in
  # shift.
  set edgeless 0
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" setup hold}} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
    $edges finish
    if {$active eq ""} {
      continue
    }
    set paths [$vertex path_iterator $active min]
    if {![$paths has_next]} {
      incr edgeless
    }
    $paths finish
  }

  set near 0
  set failing 0
  dict for {name slack} $slacks {
    if {$slack * 1e12 < $near_margin} {
      incr near
    }
    if {$slack < 0} {
      incr failing
    }
  }
  puts [format "HOLD_COUNT %s %s %s %d %d %d %s %d" $level $corner $mode \
    [dict size $slacks] $near $failing [ps [$worst slack]] $edgeless]
  puts [format "HOLD_WORST %s %s %s %s %s %s %s %s %s %s" $level $corner $mode [ps [$worst slack]] \
    [get_name [get_property $worst startpoint_clock]] [ps [launch_arrival $worst]] \
    [get_name [$worst target_clk]] [ps [$worst target_clk_delay]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]

  file mkdir $census_dir
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_base.hold.rpt

  # ------------------------------------------------------------------
  # SRAM read data
  # ------------------------------------------------------------------

  # Cells along a setup path from a macro output, each with its place and
  # its distance from the macro pin that the path leaves.
  proc path_cells {end} {
    set points [get_property $end points]
    set cells {}
    set origin ""
    foreach point $points {
      set pin [get_property $point pin]
      if {![$pin is_driver] && $point ne [lindex $points end]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$origin eq ""} {
        set origin [list $x $y]
      }
      set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
      set net [$pin net]
      lappend cells [list [get_full_name $pin] [get_property [$pin instance] ref_name] \
        [expr {$net eq "NULL" ? "-" : [get_full_name $net]}] [format %.1f [get_property $point arrival]] \
        [format %.2f [um $x]] [format %.2f [um $y]] [format %.2f [um $distance]]]
    }
    return $cells
  }

  # The worst setup path through each macro's outputs to any endpoint, and
  # the worst into the A1 operand registers, which the table macros' read
  # data reaches through the macro and half selects.
  set operand_registers {u_table.old_value_a1* u_table.twin_a1*}
  if {$macro_paths && $level eq "sue_bank" && $mode eq "func"} {
    foreach master [list $table_macro $queue_macro] {
      foreach macro [insts_of_master $master] {
        set macro_name [$macro getName]
        set outputs {}
        foreach pin [get_pins -of_objects [get_cells $macro_name] -filter "direction == output"] {
          if {[$pin net] ne "NULL"} {
            lappend outputs $pin
          }
        }
        if {![llength $outputs]} {
          give_up "$macro_name has no connected output"
        }
        set targets [list any {}]
        if {$master eq $table_macro} {
          lappend targets operand [list -to [get_pins [lmap name $operand_registers { string cat $name /D }]]]
        }
        foreach {target limit} $targets {
          set ends [sta::find_timing_paths -path_delay max -through $outputs {*}$limit \
            -group_path_count 1 -endpoint_path_count 1]
          if {![llength $ends]} {
            give_up "no setup path through the outputs of $macro_name to $target endpoint"
          }
          set end [lindex [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0]
          set cells [path_cells $end]
          puts [format "MACRO_PATH %s %s %s %s %s %s %d" $corner $macro_name $target [ps [$end slack]] \
            [lindex $cells 0 0] [get_full_name [$end pin]] [llength $cells]]
          foreach cell $cells {
            puts "MACRO_CELL $corner $macro_name $target [join $cell { }]"
          }
          report_checks -path_delay max -through $outputs {*}$limit -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $report_base.$macro_name.$target.setup.rpt
        }
      }
    }
  }
  exit 0
}

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

# Each mode needs a fresh design, so each is timed in a session of its
# own, one after another on the same threads.
file mkdir $census_dir
set results {}
set macro_lines {}
set failures {}
foreach mode $modes {
  if {![dict exists $all_modes $mode]} {
    lappend failures "$mode: no such mode in signoff/$level.toml"
    continue
  }
  set start [clock seconds]
  set ::env(CENSUS_SESSION) $mode
  set log [file join $census_dir ${level}_${corner}_$mode.log]
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit \
    [file join $root scripts hold_census.tcl] >& $log} message]
  unset ::env(CENSUS_SESSION)
  set channel [open $log r]
  set output [read $channel]
  close $channel
  set seconds [expr {[clock seconds] - $start}]
  if {[regexp -line {^CENSUS_ERROR \S+ \S+ \S+ (.*)$} $output -> reason]} {
    lappend failures "$mode: $reason"
  } elseif {!$status && [regexp -line {^HOLD_COUNT .*$} $output count] &&
            [regexp -line {^HOLD_WORST .*$} $output worst]} {
    dict set results $mode [list $count $worst $seconds]
    lappend macro_lines {*}[regexp -all -inline -line {^MACRO_(?:PATH|CELL) .*$} $output]
  } else {
    lappend failures "$mode: the session ended without a result, see $log"
  }
  puts "session $level $corner $mode finished after $seconds s"
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

puts ""
puts "Hold census of $level at $corner (ps), parasitics $spef"
puts ""
set header [format "%-6s %9s %7s %7s %8s %8s  %-8s %8s  %-8s %8s  %s" \
  mode endpoints under_5 under_0 worst edgeless launch arrival capture arrival "startpoint -> endpoint"]
puts $header
puts [string repeat - [string length $header]]
foreach mode $modes {
  if {![dict exists $results $mode]} {
    puts [format "%-6s %s" $mode "no result"]
    continue
  }
  lassign [dict get $results $mode] count worst seconds
  lassign $count -> - - - endpoints near failing worst_slack edgeless
  lassign $worst -> - - - slack launch launch_arrival capture capture_arrival startpoint endpoint
  puts [format "%-6s %9d %7d %7d %8.1f %8d  %-8s %8.1f  %-8s %8.1f  %s -> %s" $mode $endpoints $near \
    $failing $worst_slack $edgeless $launch $launch_arrival $capture $capture_arrival $startpoint $endpoint]
  if {$failing} {
    lappend failures "$mode: $failing hold endpoints under 0 ps, worst $worst_slack ps"
  }
  if {$edgeless} {
    lappend failures "$mode: $edgeless register clock pins get no clock on their active edge"
  }
}
puts ""
foreach mode $modes {
  if {[dict exists $results $mode]} {
    puts [lindex [dict get $results $mode] 0]
    puts [lindex [dict get $results $mode] 1]
  }
}
# One line a call: openroad's console garbled a single long write.
if {[llength $macro_lines]} {
  puts ""
  foreach line $macro_lines {
    puts $line
  }
} elseif {$macro_paths} {
  lappend failures "no SRAM read path was reported, which needs the func mode"
}
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "hold_census: [llength $failures] failures"
  exit 1
}
puts "hold_census: $level at $corner has no hold endpoint under 0 ps"
exit 0
