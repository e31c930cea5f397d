# ------------------------------------------------------------------
# physical_metrics.tcl
# Vt mix, outline, channels and clock tree of both levels
# ------------------------------------------------------------------

# Run from the repository root as 'openroad -no_init -no_splash -exit
# scripts/physical_metrics.tcl'. Exits 1 on any limit missed or any figure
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

# A parasitics or view path may hold {corner}.
set databases [dict create \
  bank [setting METRICS_BANK_DB $build_dir/sue_bank/6_final.odb] \
  top  [setting METRICS_TOP_DB  $build_dir/sue_engine/6_final.odb]]
set parasitics [dict create \
  bank [setting METRICS_BANK_SPEF $build_dir/sue_bank/6_final.spef] \
  top  [setting METRICS_TOP_SPEF  $build_dir/sue_engine/6_final.spef]]
set bank_view  [setting METRICS_BANK_VIEW  $build_dir/sue_bank/views/sue_bank_{corner}.lib]
set report_dir [setting METRICS_REPORT_DIR $build_dir/physical_metrics]
set corners    {slow fast}

set designs     [dict create bank sue_bank top sue_engine]
set bank_design sue_bank

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

# The specification's limits, by the section that sets each. SLVT is at
# most 35% of the cells at each level.
set slvt_limit 0.35

# The bank is sized for 52%. Repair and taps may add up to six points, and
# a core more than two points emptier wastes slice area (the band of the
# flow's bank settings).
set utilization_band {0.50 0.58}

# The bank is drawn as 112 x 93 um and the die as 484 x 246 um, at an
# aspect of 1.97 for a die of about 2:1. Both come from the first cut, so
# each side is held within 5% of them.
set bank_outline  {112.0 93.0}
set die_outline   {484.0 246.0}
set outline_slack 0.05
set aspect_band   {1.8 2.2}

# Channels between banks in a row are at most 10 um.
set channel_limit 10.0
set bank_count    8

# Each side of a bank boundary keeps over 400 ps for clock skew between
# the levels.
set level_skew_limit 400.0

# Section of the specification behind each check
set sources [dict create \
  slvt_share      "Threshold voltages" \
  lvt_clock_cells "Threshold voltages" \
  utilization     "Bank" \
  "outline bank"  "Bank" \
  "outline top"   "Die" \
  aspect          "Die" \
  bank_abstract   "Die" \
  banks           "Die" \
  channel         "Die" \
  level_skew      "Bank port budgets"]

# Physical-only cells count in no Vt share.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}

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
  return $files
}

proc corner_path {path corner} {
  return [string map [list "{corner}" $corner] $path]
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

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

if {[info exists ::env(METRICS_SESSION)]} {
  lassign $::env(METRICS_SESSION) level corner

  proc give_up {message} {
    global level corner
    puts "METRIC_ERROR $level $corner $message"
    exit 1
  }

  proc figure {args} {
    puts [list METRIC {*}$args]
  }

  set database [dict get $databases $level]
  set spef     [corner_path [dict get $parasitics $level] $corner]
  set inputs   [list $database]
  if {$corner ne "layout"} {
    set inputs [concat $inputs [list $spef] [cell_libraries $corner] [macro_libraries $level $corner]]
  }
  set missing {}
  foreach file $inputs {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    give_up "missing files: [join $missing {, }]"
  }

  if {$corner ne "layout"} {
    suppress_message STA 1212
    foreach file [concat [cell_libraries $corner] [macro_libraries $level $corner]] {
      read_liberty $file
    }
  }
  read_db $database
  set block [ord::get_db_block]
  if {[$block getName] ne [dict get $designs $level]} {
    give_up "$database holds [$block getName], not [dict get $designs $level]"
  }

  if {$corner eq "layout"} {
    # ------------------------------------------------------------------
    # Vt mix
    # ------------------------------------------------------------------

    set counts [dict create L 0 R 0 SL 0]
    set unknown {}
    set clocked_off_lvt {}
    set clock_drivers {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set clock_drivers [[$iterm getInst] getName] 1
        }
      }
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in $physical_types} {
        continue
      }
      set name [$master getName]
      if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        lappend unknown $name
        continue
      }
      dict incr counts $vt
      # Flops, clock gates and the clock tree stay LVT.
      set sequential [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]
      if {$vt ne "L" && ($sequential || [dict exists $clock_drivers [$inst getName]])} {
        lappend clocked_off_lvt "[$inst getName] ($name)"
      }
    }
    if {[llength $unknown]} {
      give_up "cells of no known Vt: [lrange [lsort -unique $unknown] 0 9]"
    }
    figure vt $level [dict get $counts L] [dict get $counts R] [dict get $counts SL]
    figure clock_vt $level [llength $clocked_off_lvt] [lrange $clocked_off_lvt 0 4]
    figure clock_nets $level [dict size $clock_drivers]

    # ------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------

    set die  [$block getDieArea]
    set core [$block getCoreArea]
    figure die $level [um [$die dx]] [um [$die dy]]

    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    figure utilization $level [expr {($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area

    # ------------------------------------------------------------------
    # Banks and channels
    # ------------------------------------------------------------------

    if {$level eq "top"} {
      set master [[ord::get_db] findMaster $bank_design]
      if {$master eq "NULL"} {
        give_up "no $bank_design master in $database"
      }
      figure bank_master [um [$master getWidth]] [um [$master getHeight]]

      set rows [dict create]
      set banks 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $bank_design} {
          continue
        }
        if {![$inst isPlaced]} {
          give_up "[$inst getName] is not placed"
        }
        incr banks
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
      }
      figure banks $banks [dict size $rows]
      dict for {y row} $rows {
        set row [lsort -integer -index 0 $row]
        for {set i 1} {$i < [llength $row]} {incr i} {
          lassign [lindex $row [expr {$i - 1}]] west_x0 west_x1 west_name
          lassign [lindex $row $i] east_x0 east_x1 east_name
          figure channel $west_name $east_name [um [expr {$east_x0 - $west_x1}]]
        }
      }
    }
    exit 0
  }

  # ------------------------------------------------------------------
  # Clock tree
  # ------------------------------------------------------------------

  read_spef $spef
  set ::clock_tree_built 1
  if {[catch {uplevel #0 [list source constraints/[dict get $designs $level]/func.sdc]} message]} {
    give_up "func.sdc: $message"
  }
  set_propagated_clock [all_clocks]
  read_spef $spef

  # Every driver with a net must carry parasitics, or the tree's figures
  # rest on estimates.
  set unannotated 0
  set annotation_report [file join $report_dir ${level}_$corner.annotation.rpt]
  file mkdir $report_dir
  report_parasitic_annotation -report_unannotated > $annotation_report
  set channel [open $annotation_report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^ (\S.*)$} $line -> pin_name]} {
      foreach pin [get_pins -quiet $pin_name] {
        if {[$pin net] ne "NULL"} {
          incr unannotated
        }
      }
    }
  }
  close $channel
  figure annotation $level $corner $unannotated

  # Latency of a clock's rising edge at a pin, early (min) or late (max).
  # A pin that only an inverted clock reaches has none.
  proc rising_latency {pin side} {
    set latency ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock_name]} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock_name] time rise]}]]
      if {$latency eq "" || ($side eq "max" && $time > $latency) || ($side eq "min" && $time < $latency)} {
        set latency $time
      }
    }
    $paths finish
    if {$latency eq ""} {
      give_up "no rising clock edge reaches [get_full_name $pin]"
    }
    return $latency
  }

  # Arrivals at the clock pins of the level's own registers; macros and
  # banks are measured apart. The path search reads arrivals only once the
  # timing is up to date.
  sta::worst_slack -max
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set early {}
    set late  {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
      }
      lappend early [rising_latency $pin min]
      lappend late  [rising_latency $pin max]
    }
    if {![llength $late]} {
      give_up "no register is clocked by $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    figure clock $level $corner $name [llength $late] [tcl::mathfunc::min {*}$early] \
      [tcl::mathfunc::min {*}$late] $mean [tcl::mathfunc::max {*}$late]
  }

  if {$level eq "top"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $bank_design} {
        continue
      }
      set pin [get_pins [$inst getName]/clk]
      figure bank_pin $corner [$inst getName] [rising_latency $pin min] [rising_latency $pin max]
    }
  }
  exit 0
}

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

# A session holds one database, so each level is read once for its layout
# and once for each corner.
set started [clock seconds]
file mkdir $report_dir
set figures {}
set errors {}
foreach level {bank top} {
  foreach corner [concat layout $corners] {
    set log [file join $report_dir ${level}_$corner.log]
    set ::env(METRICS_SESSION) [list $level $corner]
    set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit [file join $root scripts physical_metrics.tcl] > $log 2>@1} message]
    unset ::env(METRICS_SESSION)
    set channel [open $log r]
    set output [read $channel]
    close $channel
    set lines [regexp -all -inline -line {^METRIC .*$} $output]
    if {[regexp -line {^METRIC_ERROR \S+ \S+ (.*)$} $output -> reason]} {
      lappend errors "$level $corner: $reason"
    } elseif {$status} {
      lappend errors "$level $corner: the session failed ($message), see $log"
    }
    foreach line $lines {
      lappend figures [lrange $line 1 end]
    }
  }
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

# Figures that begin with the given words
proc figures_of {args} {
  global figures
  set found {}
  foreach entry $figures {
    if {[lrange $entry 0 [expr {[llength $args] - 1}]] eq $args} {
      lappend found [lrange $entry [llength $args] end]
    }
  }
  return $found
}

set rows {}
set failures $errors
proc row {check scope measured limit passed} {
  global rows failures sources
  set verdict [expr {$passed ? "pass" : "FAIL"}]
  set source "-"
  foreach key [list "$check $scope" $check] {
    if {[dict exists $sources $key]} {
      set source [dict get $sources $key]
      break
    }
  }
  lappend rows [list $check $scope $measured $limit $source $verdict]
  if {!$passed} {
    lappend failures "$check $scope: $measured (limit $limit)"
  }
}
proc missing {check scope} {
  row $check $scope "not measured" "-" 0
}
proc percent {value} {
  return [format %.1f%% [expr {100.0 * $value}]]
}

# ---------------------------------------------------------------- Vt mix
set bank_copies [lindex [figures_of banks] 0 0]
set total_cells 0
set total_slvt  0
foreach level {bank top} {
  set vt [lindex [figures_of vt $level] 0]
  if {[llength $vt] != 3} {
    missing slvt_share $level
    continue
  }
  lassign $vt lvt rvt slvt
  set cells [expr {$lvt + $rvt + $slvt}]
  if {!$cells} {
    missing slvt_share $level
    continue
  }
  set share [expr {double($slvt) / $cells}]
  row slvt_share $level "[percent $share] ($slvt of $cells cells, LVT $lvt, RVT $rvt)" \
    "at most [percent $slvt_limit]" [expr {$share <= $slvt_limit}]
  set copies [expr {$level eq "bank" ? ($bank_copies eq "" ? 0 : $bank_copies) : 1}]
  incr total_cells [expr {$copies * $cells}]
  incr total_slvt  [expr {$copies * $slvt}]
}
if {$total_cells && $bank_copies ne ""} {
  set share [expr {double($total_slvt) / $total_cells}]
  row slvt_share "all levels" "[percent $share] ($total_slvt of $total_cells cells, $bank_copies banks)" \
    "at most [percent $slvt_limit]" [expr {$share <= $slvt_limit}]
} else {
  missing slvt_share "all levels"
}

foreach level {bank top} {
  set clock_vt  [lindex [figures_of clock_vt $level] 0]
  set nets [lindex [figures_of clock_nets $level] 0 0]
  if {$clock_vt eq "" || $nets eq "" || !$nets} {
    missing lvt_clock_cells $level
    continue
  }
  set count [lindex $clock_vt 0]
  set detail [expr {$count ? " ([join [lrange $clock_vt 1 end] {, }])" : ""}]
  row lvt_clock_cells $level "$count flops, gates or clock drivers off LVT on $nets clock nets$detail" \
    "none" [expr {$count == 0}]
}

# ---------------------------------------------------------------- utilization
set utilization [lindex [figures_of utilization bank] 0 0]
if {$utilization eq ""} {
  missing utilization bank
} else {
  lassign $utilization_band low high
  row utilization bank "[percent $utilization] of the core" "[percent $low] to [percent $high], 52% planned" \
    [expr {$utilization >= $low && $utilization <= $high}]
}

# ---------------------------------------------------------------- outlines
foreach level {bank top} plan [list $bank_outline $die_outline] {
  set die [lindex [figures_of die $level] 0]
  if {[llength $die] != 2} {
    missing outline $level
    continue
  }
  lassign $die width height
  lassign $plan plan_width plan_height
  set off [expr {max(abs($width / $plan_width - 1), abs($height / $plan_height - 1))}]
  row outline $level [format "%.3f x %.3f um" $width $height] \
    [format "%.0f x %.0f um within %.0f%%" $plan_width $plan_height [expr {100 * $outline_slack}]] \
    [expr {$off <= $outline_slack}]
  if {$level eq "top"} {
    lassign $aspect_band low high
    set aspect [expr {$width / $height}]
    row aspect top [format "%.2f:1" $aspect] [format "%.1f:1 to %.1f:1" $low $high] \
      [expr {$aspect >= $low && $aspect <= $high}]
  }
}

set bank_die    [lindex [figures_of die bank] 0]
set bank_master [lindex [figures_of bank_master] 0]
if {[llength $bank_die] != 2 || [llength $bank_master] != 2} {
  missing bank_abstract top
} else {
  set same [expr {abs([lindex $bank_die 0] - [lindex $bank_master 0]) < 0.001 && abs([lindex $bank_die 1] - [lindex $bank_master 1]) < 0.001}]
  row bank_abstract top [format "%.3f x %.3f um placed" {*}$bank_master] \
    [format "the bank's own %.3f x %.3f um" {*}$bank_die] $same
}

# ---------------------------------------------------------------- channels
set banks [lindex [figures_of banks] 0]
if {[llength $banks] != 2} {
  missing banks top
} else {
  lassign $banks count bank_rows
  row banks top "$count in $bank_rows rows" "$bank_count in 2 rows" \
    [expr {$count == $bank_count && $bank_rows == 2}]
}
set channels [figures_of channel]
foreach channel $channels {
  lassign $channel west east gap
  row channel "$west to $east" [format "%.3f um" $gap] [format "above 0, at most %.1f um" $channel_limit] \
    [expr {$gap > 0 && $gap <= $channel_limit}]
}
if {[llength $channels] != $bank_count - 2} {
  row channel top "[llength $channels] channels" "[expr {$bank_count - 2}] channels" 0
}

# ---------------------------------------------------------------- clock tree
# Insertion is the late arrival of the rising clock edge at each register
# from the clock port, and skew the spread of those arrivals.
foreach level {bank top} {
  foreach corner $corners {
    set annotation [lindex [figures_of annotation $level $corner] 0 0]
    if {$annotation eq ""} {
      missing parasitics "$level $corner"
    } else {
      row parasitics "$level $corner" "$annotation drivers without parasitics" "none" [expr {$annotation == 0}]
    }
    set clocks [figures_of clock $level $corner]
    if {![llength $clocks]} {
      missing clock_tree "$level $corner"
    }
    foreach clock $clocks {
      lassign $clock name count early_min late_min mean late_max
      row insertion "$level $corner $name" [format "%.1f / %.1f / %.1f ps at %d registers" $late_min $mean $late_max $count] \
        "measured (min / mean / max)" 1
      row skew "$level $corner $name" [format "%.1f ps" [expr {$late_max - $late_min}]] "measured" 1
    }
  }
}

# A bank register's clock arrives at the top's arrival on the bank's clock
# pin plus the bank's insertion from its port. The skew between the levels
# is taken over every pair of a top register and a bank register, early
# against late, which bounds that of the boundary registers. The bank's
# insertion holds the delay of the driving cell that its constraints give
# the clock port (about 15 ps at the slow corner), which the top's tree
# replaces.
foreach corner $corners {
  set top_clock  [lsearch -inline -index 0 [figures_of clock top $corner] clk]
  set bank_clock [lsearch -inline -index 0 [figures_of clock bank $corner] clk]
  set pins       [figures_of bank_pin $corner]
  if {$top_clock eq "" || $bank_clock eq "" || [llength $pins] != $bank_count} {
    missing level_skew $corner
    continue
  }
  set top_early [lindex $top_clock 2]
  set top_late  [lindex $top_clock 5]
  set bank_early [lindex $bank_clock 2]
  set bank_late  [lindex $bank_clock 5]
  set worst 0.0
  set worst_bank ""
  set pin_early {}
  set pin_late {}
  foreach pin $pins {
    lassign $pin name early late
    lappend pin_early $early
    lappend pin_late  $late
    set skew [expr {max($late + $bank_late - $top_early, $top_late - ($early + $bank_early))}]
    if {$worst_bank eq "" || $skew > $worst} {
      set worst $skew
      set worst_bank $name
    }
  }
  row bank_clock_pins "top $corner" [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$pin_early] [tcl::mathfunc::max {*}$pin_late]] \
    "measured (early to late)" 1
  row level_skew "$corner clk" [format "%.1f ps (%s)" $worst $worst_bank] [format "at most %.0f ps" $level_skew_limit] \
    [expr {$worst <= $level_skew_limit}]
}

# ---------------------------------------------------------------- table
set widths {0 0 0 0 0 0}
set header {check scope measured limit specification result}
foreach entry [concat [list $header] $rows] {
  set index 0
  foreach cell $entry {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
proc table_line {entry} {
  global widths
  set cells {}
  foreach cell $entry width $widths {
    lappend cells [format "%-*s" $width $cell]
  }
  return [string trimright [join $cells "  "]]
}
puts ""
puts "Physical metrics of [dict get $designs top] and [dict get $designs bank]"
puts ""
puts [table_line $header]
puts [string repeat - [string length [table_line $header]]]
foreach entry $rows {
  puts [table_line $entry]
}
puts ""
puts "bank database  [dict get $databases bank]"
puts "top database   [dict get $databases top]"
puts "parasitics     [dict get $parasitics bank], [dict get $parasitics top]"
puts "reports        $report_dir"
puts "elapsed        [expr {[clock seconds] - $started}] s"
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "physical_metrics: [llength $failures] failures"
  exit 1
}
puts "physical_metrics: every limit met"
exit 0
