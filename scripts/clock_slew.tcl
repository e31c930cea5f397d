# ------------------------------------------------------------------
# clock_slew.tcl
# Slew at every pin of the clock network
# ------------------------------------------------------------------

# Run from the repository root as 'openroad -no_init -no_splash -exit
# scripts/clock_slew.tcl'. Exits 1 on any pin over its limit or any figure
# that can't be measured.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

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

# A parasitics path may hold {corner} (SS, TT, FF), as sign-off's
# parasitics/{corner}.spef, and a view path {role} (slow, typical, fast).
set databases [dict create \
  bank [setting CLOCK_SLEW_BANK_DB $build_dir/sue_bank/6_final.odb] \
  top  [setting CLOCK_SLEW_TOP_DB  $build_dir/sue_engine/6_final.odb]]
set parasitics [dict create \
  bank [setting CLOCK_SLEW_BANK_SPEF $build_dir/sue_bank/6_final.spef] \
  top  [setting CLOCK_SLEW_TOP_SPEF  $build_dir/sue_engine/6_final.spef]]
set bank_view  [setting CLOCK_SLEW_BANK_VIEW  $build_dir/sue_bank/views/sue_bank_{role}.lib]
set report_dir [setting CLOCK_SLEW_REPORT_DIR $build_dir/clock_slew]
set levels     [setting CLOCK_SLEW_LEVELS     {bank top}]
set jobs       [setting CLOCK_SLEW_JOBS       1]

set designs     [dict create bank sue_bank top sue_engine]
set bank_design sue_bank
set corners     {SS TT FF}
set roles       [dict create SS slow TT typical FF fast]

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

# Sign-off holds clock-pin slew to 60 ps at the typical corner (ASAP7).
# It reads the registers' clock pins only; here every pin of the tree is
# held to it. The SDC's set_max_transition -clock_path applies at every
# corner on top of this.
set typical_limit [setting CLOCK_SLEW_TYPICAL_LIMIT 60.0]

# Ratios between the corners are taken over pins that are slow enough
# at TT for a limit to matter, and the slow-corner limit is derived for
# this TT slew.
set ratio_floor   30.0
set typical_goal  55.0
set net_count     10

# Pin kinds, and those that each level must have
set kinds    {buffer gate sram bank flop other driver}
set expected [dict create \
  bank {buffer gate sram flop driver} \
  top  {buffer gate bank flop driver}]

proc cell_libraries {corner} {
  global platform_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
      lappend files [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz]
    }
    lappend files [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $files
}

proc corner_path {path corner} {
  global roles
  return [string map [list "{corner}" $corner "{role}" [dict get $roles $corner]] $path]
}

proc macro_libraries {level corner} {
  global platform_dir bank_view
  if {$level eq "bank"} {
    # The SRAMs have a typical view only, read at every corner.
    return [list [file join $platform_dir lib NLDM fakeram_256x64.lib] \
                 [file join $platform_dir lib NLDM fakeregfile_64x64.lib]]
  }
  return [list [corner_path $bank_view $corner]]
}

# Modes and their SDC files as sign-off's configuration of the level lists
# them
proc signoff_modes {level} {
  global designs
  set file signoff/[dict get $designs $level].toml
  if {![file readable $file]} {
    return -code error "$file is missing"
  }
  set channel [open $file r]
  set modes {}
  set in_mode 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\[\[mode\]\]} $line]} {
      set in_mode 1
      set name ""
    } elseif {[regexp {^\s*\[} $line]} {
      set in_mode 0
    } elseif {$in_mode && [regexp {^\s*name\s*=\s*"([^"]+)"} $line -> name]} {
      dict set modes $name {}
    } elseif {$in_mode && [regexp {^\s*sdc\s*=\s*\[(.*)\]\s*$} $line -> files]} {
      if {$name eq ""} {
        close $channel
        return -code error "$file gives a mode's SDC ahead of its name"
      }
      dict set modes $name [lmap path [regexp -all -inline {"[^"]+"} $files] {string trim $path \"}]
    }
  }
  close $channel
  if {![dict size $modes]} {
    return -code error "$file lists no mode"
  }
  dict for {name files} $modes {
    if {![llength $files]} {
      return -code error "$file gives mode $name no SDC on one line"
    }
  }
  return $modes
}

if {[info exists ::env(CLOCK_SLEW_SESSION)]} {
  lassign $::env(CLOCK_SLEW_SESSION) level corner mode
  set_thread_count 1

  proc give_up {message} {
    global level corner mode
    puts "CLOCK_SLEW_ERROR $level $corner $mode $message"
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

  if {[catch {dict get [signoff_modes $level] $mode} sdc_files]} {
    give_up "no SDC for mode $mode: $sdc_files"
  }
  set database [dict get $databases $level]
  set spef     [corner_path [dict get $parasitics $level] $corner]
  set libraries [concat [cell_libraries $corner] [macro_libraries $level $corner]]
  set missing {}
  foreach file [concat [list $database $spef] $libraries $sdc_files] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    give_up "missing files: [join $missing {, }]"
  }

  # ------------------------------------------------------------------
  # Design and constraints
  # ------------------------------------------------------------------

  suppress_message STA 1212
  foreach file $libraries {
    read_liberty $file
  }
  read_db $database
  set block [ord::get_db_block]
  if {[$block getName] ne [dict get $designs $level]} {
    give_up "$database holds [$block getName], not [dict get $designs $level]"
  }

  set divider /
  set channel [open $spef r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*PORTS*" $line]} {
      break
    }
  }
  close $channel
  proc read_parasitics {} {
    global spef divider
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
  }

  read_parasitics
  set ::clock_tree_built 1
  foreach file $sdc_files {
    if {[catch {uplevel #0 [list source $file]} message]} {
      give_up "$file: $message"
    }
  }
  set_propagated_clock [all_clocks]
  # A load that the SDC sets after the SPEF is timed wrongly until the
  # SPEF is read again.
  read_parasitics
  sta::worst_slack -max
  progress timed

  # ------------------------------------------------------------------
  # Clock-path limits
  # ------------------------------------------------------------------

  # The limits are read back from what the timer holds, so that a later
  # command in the SDC overrides an earlier one as it does in timing.
  set written [file join $report_dir ${level}_${corner}_$mode.sdc]
  write_sdc $written
  set user_ps [expr {[sta::unit_scale time] * 1e12}]
  set clock_limits [dict create]
  set channel [open $written r]
  while {[gets $channel line] >= 0} {
    if {![string match "set_max_transition *" $line] || ![string match "*get_clocks*" $line]} {
      continue
    }
    if {![regexp {^set_max_transition\s+((?:-\S+\s+)*)(\S+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]\s*$} $line -> flags value names]} {
      close $channel
      give_up "unread limit in $written: $line"
    }
    if {[string match "*-data_path*" $flags] && ![string match "*-clock_path*" $flags]} {
      continue
    }
    set edges {rise fall}
    if {[string match "*-rise*" $flags] && ![string match "*-fall*" $flags]} {
      set edges rise
    } elseif {[string match "*-fall*" $flags] && ![string match "*-rise*" $flags]} {
      set edges fall
    }
    foreach name $names {
      foreach edge $edges {
        set limit [expr {$value * $user_ps}]
        if {[dict exists $clock_limits $name $edge]} {
          set limit [expr {min($limit, [dict get $clock_limits $name $edge])}]
        }
        dict set clock_limits $name $edge $limit
      }
    }
  }
  close $channel
  file delete $written
  progress "clock-path limits [dict size $clock_limits]"

  # ------------------------------------------------------------------
  # Clock nets
  # ------------------------------------------------------------------

  # A net is a clock net where a clock reaches one of its pins, or where
  # the tree marked it as one.
  proc net_pins {net} {
    set pins [get_pins -quiet -of_objects $net]
    foreach port [get_ports -quiet -of_objects $net] {
      if {$port ne "NULL"} {
        lappend pins [sta::get_port_pin $port]
      }
    }
    return $pins
  }

  set clock_nets {}
  set marked_only {}
  foreach net [get_nets -hierarchical *] {
    if {[$net is_power] || [$net is_ground]} {
      continue
    }
    set pins [net_pins $net]
    set clocked 0
    foreach pin $pins {
      if {[sta::is_clock $pin]} {
        set clocked 1
        break
      }
    }
    set db_net [sta::sta_to_db_net $net]
    set marked [expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"}]
    if {$marked && !$clocked} {
      lappend marked_only [get_full_name $net]
    }
    if {$clocked || $marked} {
      lappend clock_nets [list $net $pins $db_net]
    }
  }
  if {[llength $marked_only]} {
    give_up "[llength $marked_only] nets of signal type CLOCK carry no clock in $mode, the first: [lrange $marked_only 0 4]"
  }
  if {![llength $clock_nets]} {
    give_up "no clock net found"
  }
  progress "[llength $clock_nets] clock nets"

  # Every driver of a clock net must carry parasitics, or its slews rest on
  # estimates.
  set annotation_report [file join $report_dir ${level}_${corner}_$mode.annotation.rpt]
  report_parasitic_annotation -report_unannotated > $annotation_report
  set channel [open $annotation_report r]
  set sections 0
  set unannotated {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
      incr sections
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      set objects [get_pins -quiet $name]
      foreach port [get_ports -quiet $name] {
        lappend objects [sta::get_port_pin $port]
      }
      if {![llength $objects]} {
        close $channel
        give_up "unread driver '$name' in $annotation_report"
      }
      foreach pin $objects {
        if {[sta::is_clock $pin]} {
          lappend unannotated $name
        }
      }
    }
  }
  close $channel
  if {$sections != 2} {
    give_up "$annotation_report is not a full annotation report"
  }
  if {[llength $unannotated]} {
    give_up "[llength $unannotated] clock-net drivers without parasitics: [lrange $unannotated 0 4]"
  }
  progress annotated

  # ------------------------------------------------------------------
  # Slews
  # ------------------------------------------------------------------

  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }

  set cell_kinds [dict create]
  proc pin_kind {pin} {
    global cell_kinds registers bank_design
    if {[$pin is_top_level_port]} {
      return [expr {[$pin is_driver] ? "driver" : "other"}]
    }
    if {[$pin is_driver]} {
      return driver
    }
    set inst [$pin instance]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} {
      return [expr {[$master getName] eq $bank_design ? "bank" : "sram"}]
    }
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
      return other
    }
    set name [get_name $cell]
    if {![dict exists $cell_kinds $name]} {
      if {[regexp {^ICG} $name]} {
        dict set cell_kinds $name gate
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set cell_kinds $name buffer
      } else {
        dict set cell_kinds $name cell
      }
    }
    set kind [dict get $cell_kinds $name]
    if {$kind eq "cell"} {
      set kind [expr {[dict exists $registers [get_full_name $pin]] ? "flop" : "other"}]
    }
    return $kind
  }

  # A macro pin's slew is read in its own library's thresholds. The SRAMs'
  # are 20 and 80% against the cells' 10 and 90%, so the same ramp reads
  # 0.75 times as long at an SRAM pin as at the gate output that drives it.
  proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
  }

  # The limit of a pin on each edge is the tightest of its clocks' limits.
  proc pin_limits {pin} {
    global clock_limits
    set limits {}
    foreach edge {rise fall} {
      set limit "-"
      foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $clock_limits $name $edge]} {
          set value [dict get $clock_limits $name $edge]
          set limit [expr {$limit eq "-" ? $value : min($limit, $value)}]
        }
      }
      lappend limits [expr {$limit eq "-" ? "-" : [format %.2f $limit]}]
    }
    return $limits
  }

  set pin_file [open [file join $report_dir ${level}_${corner}_$mode.pins] w]
  set net_file [open [file join $report_dir ${level}_${corner}_$mode.nets] w]
  set counts [dict create]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach entry $clock_nets {
    lassign $entry net pins db_net
    set net_name [get_full_name $net]
    set driver "-"
    set driver_cell "-"
    set loads 0
    set buffer_loads 0
    set worst -1.0
    set worst_pin "-"
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      set rise [ps [$vertex slew rise max]]
      set fall [ps [$vertex slew fall max]]
      set kind [pin_kind $pin]
      set name [get_full_name $pin]
      dict incr counts $kind
      puts $pin_file [join [concat [list $kind $name $net_name $rise $fall] [pin_limits $pin]] \t]
      if {$kind eq "driver"} {
        set driver $name
        set driver_cell [expr {[$pin is_top_level_port] ? "port" : [get_name [[$pin instance] liberty_cell]]}]
        continue
      }
      incr loads
      if {$kind eq "buffer"} {
        incr buffer_loads
      }
      if {max($rise, $fall) > $worst} {
        set worst [expr {max($rise, $fall)}]
        set worst_pin $name
      }
    }
    set half_perimeter "-"
    if {$db_net ne "NULL"} {
      set box [$db_net getTermBBox]
      set half_perimeter [format %.1f [expr {double([$box dx] + [$box dy]) / $dbu}]]
    }
    puts $net_file [join [list $net_name $driver $driver_cell $loads $buffer_loads $half_perimeter $worst $worst_pin] \t]
  }
  close $pin_file
  close $net_file

  puts "CLOCK_SLEW_SESSION $level $corner $mode [llength $clock_nets] nets $counts"
  exit 0
}

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

# One session for each level, corner and mode; at most CLOCK_SLEW_JOBS run
# at once, the top's first since they take longest.
set started [clock seconds]
file mkdir $report_dir
set errors {}
set queue {}
set level_modes [dict create]
foreach level [lsort -decreasing $levels] {
  if {![dict exists $designs $level]} {
    lappend errors "unknown level $level"
    continue
  }
  if {[catch {signoff_modes $level} modes]} {
    lappend errors "$level: $modes"
    continue
  }
  dict set level_modes $level [dict keys $modes]
  foreach corner $corners {
    foreach mode [dict keys $modes] {
      lappend queue [list $level $corner $mode]
    }
  }
}

set running 0
set done {}
proc start_session {session} {
  global root report_dir running
  lassign $session level corner mode
  set log [file join $report_dir ${level}_${corner}_$mode.log]
  file delete -force {*}[lmap suffix {pins nets} {file join $report_dir ${level}_${corner}_$mode.$suffix}]
  set ::env(CLOCK_SLEW_SESSION) $session
  set channel [open |[list [info nameofexecutable] -no_init -no_splash -threads 1 -exit \
    [file join $root scripts clock_slew.tcl] 2>@1] r]
  unset ::env(CLOCK_SLEW_SESSION)
  fconfigure $channel -blocking 0
  fileevent $channel readable [list read_session $channel $session $log [open $log w]]
  incr running
}
proc read_session {channel session log output} {
  global running done
  puts -nonewline $output [read $channel]
  if {![eof $channel]} {
    return
  }
  close $output
  fconfigure $channel -blocking 1
  set status [catch {close $channel} message]
  lappend done [list $session $status $message $log]
  incr running -1
}

set sessions $queue
while {[llength $queue] || $running} {
  while {[llength $queue] && $running < $jobs} {
    start_session [lindex $queue 0]
    set queue [lrange $queue 1 end]
  }
  vwait running
}
# Sessions are read in a fixed order, so that a tie between modes always
# names the same one.
set done [lsort -command {apply {{a b} {
  expr {[lsearch -exact $::sessions [lindex $a 0]] - [lsearch -exact $::sessions [lindex $b 0]]}
}}} $done]

foreach entry $done {
  lassign $entry session status message log
  lassign $session level corner mode
  set channel [open $log r]
  set output [read $channel]
  close $channel
  if {[regexp -line {^CLOCK_SLEW_ERROR \S+ \S+ \S+ (.*)$} $output -> reason]} {
    lappend errors "$level $corner $mode: $reason"
  } elseif {$status || ![regexp -line {^CLOCK_SLEW_SESSION } $output]} {
    lappend errors "$level $corner $mode: the session failed ($message), see $log"
  }
}

# ------------------------------------------------------------------
# Limits at each pin
# ------------------------------------------------------------------

# slews: level corner pin -> {kind net worst mode limit}, the worst over
# edges and modes with the tightest limit. over: level corner kind pin ->
# {slew limit mode edge source}.
set slews [dict create]
set over  [dict create]
set seen  [dict create]
foreach entry $done {
  lassign $entry session
  lassign $session level corner mode
  set file [file join $report_dir ${level}_${corner}_$mode.pins]
  if {![file readable $file]} {
    continue
  }
  dict set seen $level $corner $mode 1
  set kind_counts [dict create]
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 7} {
      lappend errors "$level $corner $mode: unread line in $file: $line"
      continue
    }
    lassign $fields kind pin net rise fall rise_limit fall_limit
    dict incr kind_counts $kind
    set worst [expr {max($rise, $fall)}]
    set worst_mode $mode
    set limit [expr {$corner eq "TT" ? $typical_limit : "-"}]
    foreach value [list $rise_limit $fall_limit] {
      if {$value ne "-"} {
        set limit [expr {$limit eq "-" ? $value : min($limit, $value)}]
      }
    }
    if {[dict exists $slews $level $corner $pin]} {
      lassign [dict get $slews $level $corner $pin] - - known_worst known_mode known_limit
      if {$known_limit ne "-"} {
        set limit [expr {$limit eq "-" ? $known_limit : min($limit, $known_limit)}]
      }
      if {$known_worst >= $worst} {
        set worst $known_worst
        set worst_mode $known_mode
      }
    }
    dict set slews $level $corner $pin [list $kind $net $worst $worst_mode $limit]
    foreach edge {rise fall} slew [list $rise $fall] edge_limit [list $rise_limit $fall_limit] {
      set checks {}
      if {$corner eq "TT"} {
        lappend checks $typical_limit typical
      }
      if {$edge_limit ne "-"} {
        lappend checks $edge_limit SDC
      }
      foreach {value source} $checks {
        if {$slew > $value} {
          set key [list $level $corner $kind $pin]
          if {![dict exists $over {*}$key] || $slew - $value > [lindex [dict get $over {*}$key] 0] - [lindex [dict get $over {*}$key] 1]} {
            dict set over {*}$key [list $slew $value $mode $edge $source]
          }
        }
      }
    }
  }
  close $channel
  foreach kind [dict get $expected $level] {
    if {![dict exists $kind_counts $kind]} {
      lappend errors "$level $corner $mode: no $kind pin found on the clock network"
    }
  }
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

proc column_line {cells widths} {
  set line {}
  foreach cell $cells width $widths {
    lappend line [format "%-*s" $width $cell]
  }
  return [string trimright [join $line " "]]
}

puts ""
puts "Clock-network slew of [join [lmap level $levels {dict get $designs $level}] { and }]"
puts ""
puts "Slew is the worse of rise and fall at each pin, over every mode that sign-off times."
puts "The limit is $typical_limit ps at TT and the SDC's clock-path max_transition, where set, at every corner."
puts ""

set widths {10 5 6 6 5 8 8 4 6 5 0}
puts [column_line {# level corner kind pins worst_ps limit_ps over result mode pin} $widths]
set failures $errors
foreach level $levels {
  if {![dict exists $level_modes $level]} {
    continue
  }
  foreach corner $corners {
    foreach mode [dict get $level_modes $level] {
      if {![dict exists $seen $level $corner $mode]} {
        lappend failures "$level $corner $mode: no slews read"
      }
    }
    set worst_of [dict create]
    set count_of [dict create]
    if {[dict exists $slews $level $corner]} {
      dict for {pin entry} [dict get $slews $level $corner] {
        lassign $entry kind net worst mode limit
        dict incr count_of $kind
        if {![dict exists $worst_of $kind] || $worst > [lindex [dict get $worst_of $kind] 0]} {
          dict set worst_of $kind [list $worst $pin $mode $limit]
        }
      }
    }
    foreach kind $kinds {
      set is_expected [expr {$kind in [dict get $expected $level]}]
      if {![dict exists $count_of $kind]} {
        if {$is_expected} {
          puts [column_line [list CLOCK_SLEW $level $corner $kind 0 - - 0 FAIL - -] $widths]
          lappend failures "$level $corner $kind: no pin found"
        }
        continue
      }
      lassign [dict get $worst_of $kind] worst pin mode limit
      set over_pins [expr {[dict exists $over $level $corner $kind] ? [dict size [dict get $over $level $corner $kind]] : 0}]
      if {$limit ne "-"} {
        set limit [format %.1f $limit]
      }
      set result [expr {$over_pins ? "FAIL" : "pass"}]
      puts [column_line [list CLOCK_SLEW $level $corner $kind [dict get $count_of $kind] [format %.1f $worst] $limit $over_pins $result $mode $pin] $widths]
      if {$over_pins} {
        set listed 0
        foreach pin [lsort -dictionary [dict keys [dict get $over $level $corner $kind]]] {
          lassign [dict get $over $level $corner $kind $pin] slew value mode edge source
          if {[incr listed] <= 10} {
            lappend failures [format "%s %s %s %s: %.1f ps %s > %.1f ps (%s limit, %s)" $level $corner $kind $pin $slew $edge $value $source $mode]
          }
        }
        if {$over_pins > 10} {
          lappend failures "$level $corner $kind: [expr {$over_pins - 10}] more pins over the limit"
        }
      }
    }
  }
}

# ---------------------------------------------------------------- ratios
# For each pin slower than the floor at TT, the ratio of its slew at SS
# and at FF to its slew at TT. A pin held to L at SS stays within L divided
# by the smallest SS/TT ratio at TT.
proc spread {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return "-/-/-"
  }
  set middle [expr {$count % 2 ? [lindex $values [expr {$count / 2}]] : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
  return [format "%.3f/%.3f/%.3f" [lindex $values 0] $middle [lindex $values end]]
}

puts ""
puts "Corner ratios over pins above $ratio_floor ps at TT (min/median/max)"
puts ""
set ratio_widths {16 5 7 6 19 0}
puts [column_line {# level kind pins ss_tt ff_tt} $ratio_widths]
set smallest ""
set smallest_at ""
foreach level $levels {
  if {![dict exists $slews $level TT] || ![dict exists $slews $level SS] || ![dict exists $slews $level FF]} {
    continue
  }
  set slow [dict create]
  set fast [dict create]
  dict for {pin entry} [dict get $slews $level TT] {
    lassign $entry kind net typical
    if {$typical <= $ratio_floor || $kind eq "driver"} {
      continue
    }
    if {![dict exists $slews $level SS $pin] || ![dict exists $slews $level FF $pin]} {
      lappend failures "$level $pin: no slew at SS or FF"
      continue
    }
    foreach group [list $kind all] {
      dict lappend slow $group [expr {[lindex [dict get $slews $level SS $pin] 2] / $typical}]
      dict lappend fast $group [expr {[lindex [dict get $slews $level FF $pin] 2] / $typical}]
    }
  }
  foreach kind [concat $kinds all] {
    if {![dict exists $slow $kind]} {
      continue
    }
    puts [column_line [list CLOCK_SLEW_RATIO $level $kind [llength [dict get $slow $kind]] [spread [dict get $slow $kind]] [spread [dict get $fast $kind]]] $ratio_widths]
  }
  if {[dict exists $slow all]} {
    set lowest [tcl::mathfunc::min {*}[dict get $slow all]]
    if {$smallest eq "" || $lowest < $smallest} {
      set smallest $lowest
      set smallest_at $level
    }
  }
}
if {$smallest ne ""} {
  puts ""
  puts [format "CLOCK_SLEW_DERIVED ss_limit_ps=%.1f typical_ps=%.1f ss_tt_min=%.3f level=%s" \
    [expr {$typical_goal * $smallest}] $typical_goal $smallest $smallest_at]
}

# ---------------------------------------------------------------- nets
# The clock nets with the slowest load at TT, over every mode. A net that
# feeds a tree buffer and other loads is a leaf shared with the tree.
foreach level $levels {
  set nets [dict create]
  foreach mode [expr {[dict exists $level_modes $level] ? [dict get $level_modes $level] : {}}] {
    set file [file join $report_dir ${level}_TT_$mode.nets]
    if {![file readable $file]} {
      continue
    }
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] != 8} {
        lappend failures "$level TT $mode: unread line in $file: $line"
        continue
      }
      set name [lindex $fields 0]
      if {![dict exists $nets $name] || [lindex $fields 6] > [lindex [dict get $nets $name] 6]} {
        dict set nets $name $fields
      }
    }
    close $channel
  }
  if {![dict size $nets]} {
    continue
  }
  puts ""
  puts "Clock nets of [dict get $designs $level] with the slowest load at TT"
  puts ""
  set net_widths {14 5 3 7 5 6 6 7 20 0}
  puts [column_line {# level rank slew_ps loads buffers hpwl_um shared driver_cell net/driver/load} $net_widths]
  set rank 0
  foreach fields [lsort -real -decreasing -index 6 [dict values $nets]] {
    lassign $fields name driver cell loads buffer_loads half_perimeter worst worst_pin
    set shared [expr {$buffer_loads > 0 && $buffer_loads < $loads ? "yes" : "no"}]
    puts [column_line [list CLOCK_SLEW_NET $level [incr rank] [format %.1f $worst] $loads $buffer_loads $half_perimeter $shared $cell "$name $driver $worst_pin"] $net_widths]
    if {$rank == $net_count} {
      break
    }
  }
}

puts ""
foreach level $levels {
  puts [format "%-15s %s" "$level database" [dict get $databases $level]]
  puts [format "%-15s %s" "$level parasitics" [dict get $parasitics $level]]
}
puts [format "%-15s %s" "bank views" $bank_view]
puts [format "%-15s %s" "reports" $report_dir]
puts [format "%-15s %d s" "elapsed" [expr {[clock seconds] - $started}]]
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "clock_slew: [llength $failures] failures"
  exit 1
}
puts "clock_slew: every clock pin within its limits"
exit 0
