# ------------------------------------------------------------------
# check_floorplan.tcl
# Placed design and settings against floorplan and scan targets
# ------------------------------------------------------------------

# Run from the project root in OpenROAD, with BLOCK set and optionally
# CHECK_DB (default build/BLOCK/3_place.odb). Exits 1 on any miss.

set block_name $::env(BLOCK)
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build
}
set db_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/$block_name/3_place.odb"}]
set platform_dir /opt/orfs/flow/platforms/asap7

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

# Utilization is cells, taps and macros over the core. The bank is sized
# at 52% from the scan netlist; placement repair and taps may add up to six
# points before the bank must be resized and the top derived again, and a
# core more than two points emptier than planned wastes slice area.
set targets [dict create \
  sue_bank [dict create \
    utilization {0.50 0.58} \
    macros      {fakeram_256x64 4 fakeregfile_64x64 1} \
    chains      2 \
    max_layer   M6 \
    supply_pins M6] \
  sue_engine [dict create \
    macros      {sue_bank 8} \
    chains      17 \
    max_layer   M7 \
    channel     10.0]]

if {![dict exists $targets $block_name]} {
  puts "FAIL setup: no targets for block $block_name"
  exit 1
}
set target [dict get $targets $block_name]

set failures 0
proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# ------------------------------------------------------------------
# Database and settings
# ------------------------------------------------------------------

if {![file exists $db_path]} {
  puts "FAIL database: $db_path is missing"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set setup_file [file join flow $block_name setup.tcl]
if {[catch {source $setup_file} message]} {
  puts "FAIL settings: $setup_file does not read: $message"
  exit 1
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] low high
  check utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core, band %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  check utilization_setting [expr {abs($target_utilization - 0.52) < 1e-6}] \
    "the flow sizes the core for [expr {100 * $target_utilization}]%, the plan for 52%"
}

# ------------------------------------------------------------------
# Macros, orientation and keep-outs
# ------------------------------------------------------------------

set counts [dict create]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} [dict get $target macros] {
  set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  check macro_count [expr {$found == $count}] "$found of $count $master"
}

set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set die_y  [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $macros {
  set box    [$inst getBBox]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $master {
    fakeram_256x64 {
      set want [expr {$x < $core_x ? "MY" : "R0"}]
      set where [expr {$x < $core_x ? "west column" : "east column"}]
    }
    fakeregfile_64x64 {
      set want R0
      set where "pin edge"
    }
    sue_bank {
      set want [expr {$y < $die_y ? "R0" : "MX"}]
      set where [expr {$y < $die_y ? "lower row" : "upper row"}]
    }
    default {
      set want "none"
      set where "nowhere in the plan"
    }
  }
  check orientation [expr {$orient eq $want}] "[$inst getName] ($where) is $orient, wants $want"
  check macro_placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$inst getName] is [$inst getPlacementStatus]"

  # A keep-out is a hard placement blockage tied to the macro that clears
  # the macro's outline by the flow's keep-out inside the core.
  set clear 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne $inst || [$blockage isSoft]} {
      continue
    }
    set area [$blockage getBBox]
    set margin [expr {round($macro_keepout * $dbu)}]
    set ok 1
    foreach {edge inner outer limit} [list \
        xMin [$box xMin] [$area xMin] [$core xMin] \
        yMin [$box yMin] [$area yMin] [$core yMin]] {
      if {$outer > max($inner - $margin, $limit)} {
        set ok 0
      }
    }
    foreach {edge inner outer limit} [list \
        xMax [$box xMax] [$area xMax] [$core xMax] \
        yMax [$box yMax] [$area yMax] [$core yMax]] {
      if {$outer < min($inner + $margin, $limit)} {
        set ok 0
      }
    }
    if {$ok} {
      set clear 1
    }
  }
  check keepout [expr {$clear && $macro_keepout > 0}] \
    "[$inst getName] with a keep-out of $macro_keepout um"
}

# No standard cell may stand within a macro's keep-out.
set intruders 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      incr intruders
    }
  }
}
check keepout_clear [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# ------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------

# A macro lies inside the core, overlaps no other instance, has its x on
# the site grid and each signal pin centred on a track of its layer, as
# place_macro leaves it.
set first_row  [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set site_x     [lindex [$first_row getOrigin] 0]

# Track coordinates of a layer across its direction
set track_sets [dict create]
proc track_set {layer} {
  global block track_sets
  set name [$layer getName]
  if {![dict exists $track_sets $name]} {
    set grid [$block findTrackGrid $layer]
    set coordinates {}
    if {$grid ne "NULL"} {
      set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    }
    set lookup [dict create]
    foreach coordinate $coordinates {
      dict set lookup $coordinate 1
    }
    dict set track_sets $name $lookup
  }
  return [dict get $track_sets $name]
}

foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  check macro_in_core [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                             [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    [format "%s spans %.3f %.3f to %.3f %.3f um, core %.3f %.3f to %.3f %.3f um" $name \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
      [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  check macro_site_grid [expr {([$box xMin] - $site_x) % $site_width == 0}] \
    [format "%s at x %.3f um, site grid %.3f um" $name [um [$box xMin]] [um $site_width]]

  set off_track {}
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {$geometry eq ""} {
      continue
    }
    set layer [$geometry getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    incr pin_count
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {![dict exists [track_set $layer] $centre]} {
      lappend off_track [[$iterm getMTerm] getName]
    }
  }
  check macro_tracks [expr {[llength $off_track] == 0 && $pin_count > 0}] \
    "$name has [llength $off_track] of $pin_count signal pins off their tracks [lrange $off_track 0 3]"
}

set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set area [$other getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      lappend overlaps "[$inst getName] and [$other getName]"
    }
  }
}
check macro_overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlaps with a macro [lrange $overlaps 0 3]"

# ------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------

if {[dict exists $target channel]} {
  set limit [dict get $target channel]
  check channel_setting [expr {$bank_channel <= $limit && $channel_limit <= $limit}] \
    "channel setting $bank_channel um, limit setting $channel_limit um, plan $limit um"
  set rows [dict create]
  foreach inst $macros {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set gap [um [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]}]]
      check channel [expr {$gap > 0 && $gap <= $limit}] \
        [format "%s to %s: %.3f um, limit %.1f um" [lindex $row [expr {$i - 1}] 2] [lindex $row $i 2] $gap $limit]
    }
  }
  # Bank k+4 stands above bank k.
  foreach inst $macros {
    if {[regexp {(\d+)$} [$inst getName] -> index] && $index < 4} {
      set upper [$block findInst [regsub {\d+$} [$inst getName] [expr {$index + 4}]]]
      set stacked [expr {$upper ne "NULL" && [[$upper getBBox] xMin] == [[$inst getBBox] xMin] && [[$upper getBBox] yMin] > [[$inst getBBox] yMin]}]
      check stacking $stacked "[$inst getName] has bank [expr {$index + 4}] above it"
    }
  }
}

# ------------------------------------------------------------------
# Pin sides and layers
# ------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set sides {}
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] == [$die yMax]} { lappend sides north }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
  }
  return [lsort -unique $sides]
}

set max_level [layer_number [dict get $target max_layer]]
set wrong_side {}
set too_high {}
set unplaced {}
set centre_miss {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend too_high $name
      }
    }
  }
  if {$block_name eq "sue_bank"} {
    set want north
  } elseif {[regexp {^(ing_|drn_|clk$|rst_n$)} $name]} {
    set want south
  } elseif {[regexp {^(reg_|test_mode$|scan_|mbist_)} $name]} {
    set want west
  } else {
    set want none
  }
  if {[pin_side $bterm] ne $want} {
    lappend wrong_side "$name ([pin_side $bterm], wants $want)"
  }
  if {$block_name eq "sue_engine" && $name in {clk rst_n}} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
    if {$offset > 10.0} {
      lappend centre_miss [format "%s %.1f um from the centre" $name $offset]
    }
  }
}
check pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
check pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
check pin_layers [expr {[llength $too_high] == 0}] \
  "[llength $too_high] pins above [dict get $target max_layer] [lrange $too_high 0 4]"
if {$block_name eq "sue_engine"} {
  check clock_pins [expr {[llength $centre_miss] == 0}] "clk and rst_n south centre $centre_miss"
}

check routing_setting [expr {$max_routing_layer eq [dict get $target max_layer]}] \
  "flow routes up to $max_routing_layer, plan [dict get $target max_layer]"

if {[dict exists $target supply_pins]} {
  set layers {}
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      lappend layers "$net_name:none"
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check supply_pins [expr {$layers eq [list [dict get $target supply_pins]]}] \
    "block supply pins on $layers, plan [dict get $target supply_pins]"
}

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------

# Every power and ground pin of a cell or macro is on the supply net of
# its type once the database's connection rules are applied. Cells that
# placement adds (port and repair buffers) join their supply nets only at
# the routing stage's global_connect, so the rules are applied here first,
# in memory, and the pins that they joined are counted.
proc open_supply_pins {} {
  global block
  set open {}
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $count $open]
}

set joined [llength [lindex [open_supply_pins] 1]]
global_connect
lassign [open_supply_pins] supply_count open_supplies
set joined [expr {$joined - [llength $open_supplies]}]
check supply_nets [expr {[llength $open_supplies] == 0 && $supply_count > 0}] \
  "[llength $open_supplies] of $supply_count supply pins off their net, $joined joined by the connection rules [lrange $open_supplies 0 3]"

# The grid of each net reaches every pin on it.
foreach net_name {VDD VSS} {
  set report [file rootname $db_path].$net_name.rpt
  file delete $report
  set failed [catch {check_power_grid -net $net_name -error_file $report} message]
  set apart 0
  if {[file exists $report]} {
    set channel [open $report]
    set apart [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
    close $channel
  }
  check supply_grid [expr {!$failed && $apart == 0}] \
    "$net_name has $apart shapes or instances apart from its grid[expr {$failed ? " ($message, $report)" : ""}]"
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Scan loads of a net: SI pins of scan flops, scan_in pins of a hardened
# block, and scan_out ports, followed through buffers and inverters.
proc scan_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend loads [list block $inst $pin]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

# Spare flops (spare_*) belong on no chain. They are counted apart from the
# functional flops, which the chains together must cover.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}

set chained [dict create]
set stitched_spares {}
set complete 0
set chain_errors {}
set first_stage_ends {}
set input_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr input_count
  set net [$bterm getNet]
  set last ""
  set last_name ""
  set length 0
  set reached ""
  for {set step 0} {$step < 1000000} {incr step} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_errors "chain $index forks or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    switch [lindex $load 0] {
      port {
        set reached [lindex $load 1]
        break
      }
      flop {
        set last [lindex $load 1]
        set last_name [$last getName]
        incr length
        if {[string match spare_* $last_name]} {
          lappend stitched_spares "$last_name (chain $index)"
        } else {
          dict set chained $last 1
        }
        set net [[$last findITerm QN] getNet]
      }
      block {
        set bank [lindex $load 1]
        set out_pin [string map {scan_in scan_out} [lindex $load 2]]
        set last ""
        set last_name "[$bank getName]/$out_pin"
        set net [[$bank findITerm $out_pin] getNet]
      }
    }
  }
  if {$reached eq "scan_out\[$index\]"} {
    incr complete
  } elseif {$reached ne ""} {
    lappend chain_errors "chain $index ends on $reached"
  }
  if {$last_name eq ""} {
    lappend chain_errors "chain $index holds no flop"
  }
  # A synchronizer's first stage ends no chain.
  if {$last ne "" && [regexp {(^|[./])stage1(\$|$)} $last_name]} {
    lappend first_stage_ends "chain $index ends on $last_name"
  }
}

set chains [dict get $target chains]
check chain_setting [expr {$scan_chain_count == $chains}] "flow expects $scan_chain_count chains, plan $chains"
check chain_count [expr {$complete == $chains && $input_count == $chains}] \
  "$complete of $chains chains run from scan_in to scan_out ($input_count scan inputs)"
check chain_flops [expr {[dict size $chained] == $scan_flops && $scan_flops > 0}] \
  "[dict size $chained] of $scan_flops functional scan flops on chains"
check spare_flops [expr {[llength $stitched_spares] == 0}] \
  "[llength $stitched_spares] of $spare_flops spare flops on chains [lrange $stitched_spares 0 3]"
check chain_shape [expr {[llength $chain_errors] == 0}] "[llength $chain_errors] faults [lrange $chain_errors 0 3]"
check first_stage [expr {[llength $first_stage_ends] == 0}] \
  "[llength $first_stage_ends] chains end on a synchronizer's first stage [lrange $first_stage_ends 0 3]"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan $block_name: $failures checks failed on $db_path"
  exit 1
}
puts "check_floorplan $block_name: all checks passed on $db_path"
exit 0
