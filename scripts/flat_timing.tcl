# ------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with all eight banks
# ------------------------------------------------------------------

# Run from the repository root as 'sta -no_init -no_splash -exit
# scripts/flat_timing.tcl'. Exits 1 on any negative slack, missing file,
# link error, unannotated net or register without its active clock edge.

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

set build_dir    [setting BUILD_DIR build]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]

# A parasitics path may hold {corner} (slow, fast) or {process} (SS, FF),
# as sign-off's parasitics/{process}.spef.
set top_netlist  [setting FLAT_TOP_NETLIST  $build_dir/sue_engine/6_final.v]
set bank_netlist [setting FLAT_BANK_NETLIST $build_dir/sue_bank/6_final.v]
set top_spef     [setting FLAT_TOP_SPEF     $build_dir/sue_engine/6_final.spef]
set bank_spef    [setting FLAT_BANK_SPEF    $build_dir/sue_bank/6_final.spef]
set report_dir   [setting FLAT_REPORT_DIR   $build_dir/flat_timing]
set all_corners  {slow fast}
set all_modes    {func shift mbist}
set corners      [setting FLAT_CORNERS $all_corners]
set modes        [setting FLAT_MODES   $all_modes]

# The SEQ views are read from copies in the report folder whose clock gates
# pass the clock in shift. FLAT_SEQ_VIEWS=stock reads the kit's own files,
# on which shift mode must fail.
set seq_views    [setting FLAT_SEQ_VIEWS corrected]
set view_dir     [file join $report_dir liberty]
if {$seq_views ni {corrected stock}} {
  puts "FAIL FLAT_SEQ_VIEWS is $seq_views, neither corrected nor stock"
  exit 1
}

set top_design   sue_engine
set bank_design  sue_bank
set bank_names   {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

# Cells with a layout and no timing view
set physical_only {TAPCELL_* FILLER* DECAP*}

proc cell_libraries {corner} {
  global platform_dir
  set process [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
      lappend files [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz]
    }
    lappend files [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
  }
  # The SRAMs have a typical view only, read at every corner.
  foreach macro {fakeram_256x64 fakeregfile_64x64} {
    lappend files [file join $platform_dir lib NLDM $macro.lib]
  }
  return $files
}

proc corner_path {path corner} {
  set process [dict get {slow SS fast FF} $corner]
  return [string map [list "{corner}" $corner "{process}" $process] $path]
}

proc mode_constraints {mode} {
  return [list constraints/sue_engine/$mode.sdc constraints/sue_bank/macros.sdc]
}

if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) corner mode
  file mkdir $report_dir
  set report_base [file join $report_dir ${corner}_$mode]

  proc give_up {message} {
    global corner mode
    puts "FLAT_ERROR $corner $mode $message"
    exit 1
  }

  set session_start [clock seconds]
  proc progress {step} {
    global session_start
    puts [format "STEP %-28s %5d s" $step [expr {[clock seconds] - $session_start}]]
  }

  # ------------------------------------------------------------------
  # Files
  # ------------------------------------------------------------------

  set inputs [concat [cell_libraries $corner] [list $bank_netlist $top_netlist \
    [corner_path $top_spef $corner] [corner_path $bank_spef $corner]] [mode_constraints $mode]]
  set missing {}
  foreach file $inputs {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    give_up "missing files: [join $missing {, }]"
  }

  # ------------------------------------------------------------------
  # Libraries and netlists
  # ------------------------------------------------------------------

  set libraries [cell_libraries $corner]
  if {$seq_views eq "corrected" && [catch {write_clock_gate_views $libraries $view_dir} libraries]} {
    give_up "clock-gate views: $libraries"
  }
  suppress_msg 1212
  foreach file $libraries {
    read_liberty $file
  }
  # A port that the top connects and the bank lacks is only a warning to
  # the linker; so is every other fault but a missing module, which comes
  # out as a black box below.
  sta::redirect_string_begin
  read_verilog $bank_netlist
  read_verilog $top_netlist
  set linked [catch {link_design $top_design} message]
  set link_log [sta::redirect_string_end]
  puts -nonewline $link_log
  if {$linked || !$message} {
    give_up "link of $top_design failed: $message"
  }
  set link_warnings {}
  foreach {line id} [regexp -all -inline -line {^Warning (\d+):.*$} $link_log] {
    if {$id != 198} {
      lappend link_warnings $line
    }
  }
  if {[llength $link_warnings]} {
    give_up "[llength $link_warnings] link warnings, the first: [lindex $link_warnings 0]"
  }
  progress linked

  set found {}
  set children [[sta::top_instance] child_iterator]
  while {[$children has_next]} {
    set inst [$children next]
    if {[[$inst cell] name] eq $bank_design} {
      if {[$inst is_leaf]} {
        give_up "[get_full_name $inst] is linked as a black box, without the $bank_design netlist"
      }
      lappend found [get_full_name $inst]
    }
  }
  $children finish
  if {[lsort $found] ne $bank_names} {
    give_up "instances of $bank_design are {[lsort $found]}, expected {$bank_names}"
  }

  # A leaf cell without a timing view is a link error unless it is a
  # physical-only cell.
  set unlinked [dict create]
  set leaves [sta::leaf_instance_iterator]
  while {[$leaves has_next]} {
    set inst [$leaves next]
    if {[$inst liberty_cell] ne "NULL"} {
      continue
    }
    set cell_name [[$inst cell] name]
    set physical 0
    foreach pattern $physical_only {
      if {[string match $pattern $cell_name]} {
        set physical 1
      }
    }
    if {!$physical} {
      dict incr unlinked $cell_name
    }
  }
  $leaves finish
  if {[dict size $unlinked]} {
    give_up "cells without a timing view: $unlinked"
  }

  # ------------------------------------------------------------------
  # Parasitics
  # ------------------------------------------------------------------

  # Sign-off writes its SPEF with its own hierarchy divider.
  proc read_parasitics {file args} {
    set divider /
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*PORTS*" $line] || [string match "\*NAME_MAP*" $line]} {
        break
      }
    }
    close $channel
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
  }

  proc read_all_parasitics {} {
    global top_spef bank_spef bank_names corner
    read_parasitics [corner_path $top_spef $corner]
    foreach bank $bank_names {
      read_parasitics [corner_path $bank_spef $corner] -path $bank
    }
  }

  read_all_parasitics
  progress "parasitics read"

  # Drivers left without parasitics, or with loads that the parasitics
  # miss. A driver pin without a net, such as an unused buffer output, has
  # nothing to annotate.
  set annotation_report $report_base.annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation_report
  set unannotated 0
  set partial 0
  set section none
  set channel [open $annotation_report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section whole
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> pin_name]} {
      set connected 1
      foreach pin [get_pins -quiet $pin_name] {
        if {[$pin net] eq "NULL"} {
          set connected 0
        }
      }
      if {$section eq "whole" && $connected} {
        incr unannotated
      } elseif {$section eq "partial"} {
        incr partial
      }
    }
  }
  close $channel

  # ------------------------------------------------------------------
  # Constraints
  # ------------------------------------------------------------------

  # The SDC counts its port budgets from the mean clock arrival at the
  # top's own registers, as sign-off measures it with the banks as macros.
  # The banks' registers are left out of that mean here, because their
  # insertion delay would move every port budget.
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    set found [::sta::all_registers_flat {*}$args]
    if {[uplevel 1 {namespace current}] ne "::clock_arrival" || "-clock_pins" ni $args} {
      return $found
    }
    set top [sta::top_instance]
    set own {}
    foreach pin $found {
      if {[[$pin instance] parent] eq $top} {
        lappend own $pin
      }
    }
    return $own
  }

  # The top's mode constraints hold everything but the derates of the
  # bank's SRAMs, which come with the bank's own constraints.
  set ::clock_tree_built 1
  foreach file [mode_constraints $mode] {
    if {[catch {uplevel #0 [list source $file]} message]} {
      give_up "$file: $message"
    }
  }
  progress "constraints read"
  if {[array exists ::clock_arrival::chosen]} {
    foreach choice [lsort [array names ::clock_arrival::chosen]] {
      puts "port budgets from $choice"
      if {[[$::clock_arrival::chosen($choice) instance] parent] ne [sta::top_instance]} {
        give_up "port budgets count from $choice, a register inside a bank"
      }
    }
  }
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Loads set by the constraints reach nets already reduced from the
  # parasitics only when they are read again.
  read_all_parasitics
  progress "parasitics read again"

  # ------------------------------------------------------------------
  # Timing
  # ------------------------------------------------------------------

  set clocked [sta::all_registers_flat -clock_pins -clock [all_clocks]]
  set unclocked [expr {[llength [sta::all_registers_flat -clock_pins]] - [llength $clocked]}]
  set bank_registers 0
  foreach pin $clocked {
    if {[[$pin instance] parent] ne [sta::top_instance]} {
      incr bank_registers
    }
  }

  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set setup_violations [sta::endpoint_violation_count max]
  set hold_wns  [sta::worst_slack -min]
  set hold_tns  [sta::total_negative_slack -min]
  set hold_violations  [sta::endpoint_violation_count min]

  progress "timing updated"

  # A register that a clock reaches only on its inactive edge has no check
  # at all and still counts as clocked above. Its active edge is that of
  # its clock-to-output or check arcs.
  set edgeless {}
  set undecided {}
  foreach pin $clocked {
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
      lappend undecided [get_full_name $pin]
      continue
    }
    foreach min_max {min max} {
      set paths [$vertex path_iterator $active $min_max]
      set arrives [$paths has_next]
      $paths finish
      if {!$arrives} {
        lappend edgeless [get_full_name $pin]
        break
      }
    }
  }
  if {[llength $undecided]} {
    give_up "[llength $undecided] register clock pins have no clock-to-output or check arc, the first: [lrange $undecided 0 4]"
  }
  if {[llength $edgeless]} {
    puts "[llength $edgeless] register clock pins without their active edge, the first: [lrange $edgeless 0 4]"
  }
  progress "active edges"
  set timing_report $report_base.timing.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $timing_report
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing_report

  progress "reports written"

  # ------------------------------------------------------------------
  # Hold inside each level
  # ------------------------------------------------------------------

  # Named path groups hold the paths inside one bank and those inside the
  # top, so that each group's worst path is found even where a path across
  # a bank's edge is worse at the same endpoint. Paths that cross stay in
  # their clock's group. The groups are made after the reports above, which
  # keep one group per clock.
  set top_cells {}
  set children [[sta::top_instance] child_iterator]
  while {[$children has_next]} {
    set inst [$children next]
    if {[$inst is_leaf]} {
      lappend top_cells $inst
    }
  }
  $children finish
  group_path -name level_top -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]
  foreach bank $bank_names {
    set bank_cells [get_cells $bank/*]
    group_path -name level_$bank -from $bank_cells -to $bank_cells
  }

  proc pin_level {pin} {
    global bank_names
    set head [lindex [split [get_full_name $pin] /] 0]
    return [expr {$head in $bank_names ? $head : "top"}]
  }

  # Clock latency at the pin that launched the path, or the arrival at an
  # input port, relative to the launching edge.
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

  set level_worst {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set start_level [pin_level [get_property $end startpoint]]
    set end_level [pin_level [$end pin]]
    if {$start_level ne $end_level} {
      set level crossing
    } elseif {$start_level eq "top"} {
      set level top
    } else {
      set level bank
    }
    if {![dict exists $level_worst $level] || [$end slack] < [[dict get $level_worst $level] slack]} {
      dict set level_worst $level $end
    }
  }
  foreach level {bank top crossing} {
    if {![dict exists $level_worst $level]} {
      puts "FLAT_HOLD $corner $mode $level none"
      continue
    }
    set end [dict get $level_worst $level]
    puts [format "FLAT_HOLD %s %s %s %.1f %s %.1f %s %.1f %s %s" $corner $mode $level \
      [expr {[$end slack] * 1e12}] \
      [get_name [get_property $end startpoint_clock]] [expr {[launch_arrival $end] * 1e12}] \
      [get_name [$end target_clk]] [expr {[$end target_clk_delay] * 1e12}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
  }
  progress "hold by level"

  puts [format "FLAT_RESULT %s %s %.1f %.1f %d %.1f %.1f %d %d %d %d %d %d" $corner $mode \
    $setup_wns $setup_tns $setup_violations $hold_wns $hold_tns $hold_violations \
    $unannotated $partial $unclocked $bank_registers [llength $edgeless]]
  exit 0
}

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

# Each corner and mode is timed in a session of its own: a session with
# several corners loaded mixes their latencies, and each mode's
# constraints need a fresh design. Sessions run side by side, FLAT_JOBS at
# a time, each on one thread.
set jobs [setting FLAT_JOBS 2]
file mkdir $report_dir
set started [clock seconds]
set results {}
set errors {}
set queue {}
foreach corner $corners {
  foreach mode $modes {
    lappend queue [list $corner $mode]
  }
}

proc start_session {corner mode} {
  global root report_dir running
  set ::env(FLAT_SESSION) [list $corner $mode]
  set command [list [info nameofexecutable] -no_init -no_splash -exit [file join $root scripts flat_timing.tcl] 2>@1]
  set pipe [open |$command r]
  unset ::env(FLAT_SESSION)
  set log [open [file join $report_dir ${corner}_$mode.log] w]
  fconfigure $pipe -blocking 0
  fileevent $pipe readable [list session_output $pipe]
  dict set running $pipe [list $corner $mode $log [clock seconds] ""]
}

proc session_output {pipe} {
  global running results errors report_dir level_paths
  lassign [dict get $running $pipe] corner mode log start output
  set text [read $pipe]
  puts -nonewline $log $text
  dict set running $pipe [list $corner $mode $log $start "$output$text"]
  if {![eof $pipe]} {
    return
  }
  append output $text
  fconfigure $pipe -blocking 1
  set status [catch {close $pipe} message]
  close $log
  dict unset running $pipe
  set seconds [expr {[clock seconds] - $start}]
  if {[regexp -line {^FLAT_ERROR \S+ \S+ (.*)$} $output -> reason]} {
    lappend errors "$corner $mode: $reason"
  } elseif {!$status && [regexp -line {^FLAT_RESULT \S+ \S+ (.*)$} $output -> figures] && [llength $figures] == 11} {
    dict set results $corner $mode [concat $figures $seconds]
    foreach {line level path} [regexp -all -inline -line {^FLAT_HOLD \S+ \S+ (\S+) (.*)$} $output] {
      dict set level_paths $corner $mode $level $path
    }
  } else {
    lappend errors "$corner $mode: the session ended without a result ($message), see [file join $report_dir ${corner}_$mode.log]"
  }
  puts "session $corner $mode finished after $seconds s"
  set ::session_ended 1
}

set running {}
set level_paths {}
while {[llength $queue] || [dict size $running]} {
  while {[llength $queue] && [dict size $running] < $jobs} {
    start_session {*}[lindex $queue 0]
    set queue [lrange $queue 1 end]
  }
  vwait ::session_ended
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

set failures $errors
puts ""
puts "Flat timing of $top_design with [llength $bank_names] instances of $bank_design (ps)"
puts ""
set header [format "%-6s %-6s %10s %12s %7s %10s %12s %7s %8s %8s %8s %8s %7s" \
  mode corner setup_wns setup_tns failing hold_wns hold_tns failing unannot partial unclock edgeless seconds]
puts $header
puts [string repeat - [string length $header]]
foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $results $corner $mode]} {
      puts [format "%-6s %-6s %s" $mode $corner "no result"]
      continue
    }
    lassign [dict get $results $corner $mode] setup_wns setup_tns setup_failing \
      hold_wns hold_tns hold_failing unannotated partial unclocked bank_registers edgeless seconds
    puts [format "%-6s %-6s %10.1f %12.1f %7d %10.1f %12.1f %7d %8d %8d %8d %8d %7d" \
      $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing \
      $unannotated $partial $unclocked $edgeless $seconds]
    if {$setup_wns < 0} {
      lappend failures "$mode $corner: setup slack $setup_wns ps at $setup_failing endpoints"
    }
    if {$hold_wns < 0} {
      lappend failures "$mode $corner: hold slack $hold_wns ps at $hold_failing endpoints"
    }
    if {$unannotated || $partial} {
      lappend failures "$mode $corner: $unannotated drivers without parasitics, $partial partly annotated"
    }
    if {$unclocked} {
      lappend failures "$mode $corner: $unclocked register clock pins reached by no clock"
    }
    if {$edgeless} {
      lappend failures "$mode $corner: $edgeless register clock pins get no active clock edge"
    }
    if {!$bank_registers} {
      lappend failures "$mode $corner: no register inside a bank is clocked"
    }
  }
}
puts ""
puts "Worst hold path inside each level (ps): inside one bank, inside the top, and across a bank's edge"
puts ""
set header [format "%-6s %-6s %-8s %8s  %-8s %8s  %-8s %8s  %s" \
  corner mode level slack launch arrival capture arrival "startpoint -> endpoint"]
puts $header
puts [string repeat - [string length $header]]
foreach corner $corners {
  foreach mode $modes {
    if {![dict exists $results $corner $mode]} {
      continue
    }
    foreach level {bank top crossing} {
      if {![dict exists $level_paths $corner $mode $level] ||
          [llength [dict get $level_paths $corner $mode $level]] != 7} {
        puts [format "%-6s %-6s %-8s %s" $corner $mode $level "no path"]
        lappend failures "$mode $corner: no hold path found for the level $level"
        continue
      }
      lassign [dict get $level_paths $corner $mode $level] slack launch launch_arrival \
        capture capture_arrival startpoint endpoint
      puts [format "%-6s %-6s %-8s %8.1f  %-8s %8.1f  %-8s %8.1f  %s -> %s" $corner $mode $level \
        $slack $launch $launch_arrival $capture $capture_arrival $startpoint $endpoint]
    }
  }
}

# A run cut down to fewer corners or modes never passes.
foreach corner $all_corners {
  foreach mode $all_modes {
    if {$corner ni $corners || $mode ni $modes} {
      lappend failures "$mode $corner: not run"
    }
  }
}
puts ""
puts "top netlist   $top_netlist"
puts "bank netlist  $bank_netlist"
puts "parasitics    $top_spef, $bank_spef"
puts "seq views     [expr {$seq_views eq "stock" ? "stock, $platform_dir/lib/NLDM" : "clock gates corrected, $view_dir"}]"
puts "reports       $report_dir"
puts "elapsed       [expr {[clock seconds] - $started}] s"
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "flat_timing: [llength $failures] failures"
  exit 1
}
puts "flat_timing: every mode and corner met setup and hold"
exit 0
