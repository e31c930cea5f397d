# ------------------------------------------------------------------
# spare_table.tcl
# Spare cell table and connection checks of one level
# ------------------------------------------------------------------

# Run in OpenROAD with BLOCK, SPARE_DB and SPARE_TABLE set, and optionally
# SPARE_CHAINS (default scan_chains.txt beside the database). Exits 1, and
# writes no table, when a check fails.

set block_name $::env(BLOCK)
set db_path    $::env(SPARE_DB)
set table_path $::env(SPARE_TABLE)
set chain_path [expr {[info exists ::env(SPARE_CHAINS)] ? $::env(SPARE_CHAINS) : [file join [file dirname $db_path] scan_chains.txt]}]
set platform_dir /opt/orfs/flow/platforms/asap7
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build
}

proc fail {message} {
  puts stderr "spare_table: $message"
  exit 1
}

if {![file exists $db_path]} {
  fail "database $db_path is missing"
}
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "database $db_path holds no block"
}
if {[$block getName] ne $block_name} {
  fail "database $db_path holds [$block getName], not $block_name"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set setup_file [file join flow $block_name setup.tcl]
if {[catch {source $setup_file} message]} {
  fail "$setup_file does not read: $message"
}
foreach name {spare_cluster spare_clock_port spare_tie_cell} {
  if {![info exists $name]} {
    fail "$setup_file sets no $name"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set failures 0
proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: [string trimright $detail]"
  } else {
    puts "FAIL $name: [string trimright $detail]"
    incr failures
  }
}

proc is_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "none" : [$net getName]}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------
# Spare cells by cluster
# ------------------------------------------------------------------

set clusters [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d+)_(\d+)$} $name -> cluster index]} {
    lappend strays $name
    continue
  }
  dict set clusters $cluster $index $inst
}
check spare_names [expr {[llength $strays] == 0}] "[llength $strays] instances named spare_* outside the pattern spare_<cluster>_<index> [lrange $strays 0 3]"
if {![dict size $clusters]} {
  puts "FAIL spare_cells: $db_path holds no spare cells"
  exit 1
}

# Each cluster holds the setup's cells once each, with its tie cell first.
set expected [dict create $spare_tie_cell 1]
dict for {master count} $spare_cluster {
  dict incr expected $master $count
}
set wrong_mix {}
foreach cluster [lsort -integer [dict keys $clusters]] {
  set found [dict create]
  dict for {index inst} [dict get $clusters $cluster] {
    dict incr found [[$inst getMaster] getName]
  }
  set tie [expr {[dict exists $clusters $cluster 0] ? [dict get $clusters $cluster 0] : "NULL"}]
  if {$tie eq "NULL" || [[$tie getMaster] getName] ne $spare_tie_cell ||
      [lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
    lappend wrong_mix "cluster $cluster"
  }
}
check spare_clusters [expr {[llength $wrong_mix] == 0}] \
  "[dict size $clusters] clusters, [llength $wrong_mix] not as the setup has them [lrange $wrong_mix 0 3]"

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

# The tree is taken as built once the tree builder's buffers exist.
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set clock_port [$block findBTerm $spare_clock_port]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail "no net on clock port $spare_clock_port"
}
set port_net [$clock_port getNet]

# The tree buffer that drives a clock pin's net, when the tree's buffers
# (the builder's clkbuf and delaybuf, the slew repair's clksplit, the root
# buffers clkroot on the top's clock port) lead from
# it back to the clock port with no gate in between; empty otherwise.
proc tree_driver {iterm} {
  global port_net
  set net [$iterm getNet]
  set first ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {$net eq $port_net} {
      return $first
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(clkbuf|delaybuf|clksplit|clkroot)_} [$driver getName]] ||
        ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    if {$first eq ""} {
      set first [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set driven {}
set off_tie {}
set foreign {}
set untouched {}
set tie_faults {}
set flop_ties {}
set flop_clocks {}
set tie_loads {}
set unpowered {}
foreach cluster [lsort -integer [dict keys $clusters]] {
  set tie_name spare_${cluster}_tie
  set tie_net [$block findNet $tie_name]
  if {$tie_net eq "NULL"} {
    lappend tie_faults "no net $tie_name"
    continue
  }
  set members [dict values [dict get $clusters $cluster]]
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] ni $members} {
      lappend foreign [pin_name $iterm]
    } elseif {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  lappend tie_loads $loads
  if {![$tie_net isDoNotTouch]} {
    lappend untouched $tie_name
  }

  dict for {index inst} [dict get $clusters $cluster] {
    if {![is_flop $inst] && ![$inst isDoNotTouch]} {
      lappend untouched [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
          lappend unpowered [pin_name $iterm]
        }
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {$index == 0} {
          if {[$iterm getNet] ne $tie_net} {
            lappend tie_faults "[pin_name $iterm] on [net_name $iterm]"
          }
        } elseif {[$iterm getNet] ne "NULL"} {
          lappend driven "[pin_name $iterm] on [net_name $iterm]"
        }
      } elseif {[is_flop $inst] && $pin eq "CLK"} {
        if {$tree_built} {
          set passed [expr {[tree_driver $iterm] ne ""}]
        } else {
          set passed [expr {[$iterm getNet] eq $port_net}]
        }
        if {!$passed} {
          lappend flop_clocks "[pin_name $iterm] on [net_name $iterm]"
        }
      } elseif {[$iterm getNet] ne $tie_net} {
        if {[is_flop $inst]} {
          lappend flop_ties "[pin_name $iterm] on [net_name $iterm]"
        } else {
          lappend off_tie "[pin_name $iterm] on [net_name $iterm]"
        }
      }
    }
  }
}

check tie_cells [expr {[llength $tie_faults] == 0}] "[llength $tie_faults] clusters without their tie net [lrange $tie_faults 0 3]"
check supply_pins [expr {[llength $unpowered] == 0}] "[llength $unpowered] spare supply pins off their net [lrange $unpowered 0 3]"
check gate_outputs [expr {[llength $driven] == 0}] "[llength $driven] spare outputs connected [lrange $driven 0 3]"
check gate_inputs [expr {[llength $off_tie] == 0}] "[llength $off_tie] spare gate inputs off their cluster's tie net [lrange $off_tie 0 3]"
set most_loads [expr {[llength $tie_loads] ? [tcl::mathfunc::max {*}$tie_loads] : 0}]
check tie_loads [expr {[llength $foreign] == 0}] \
  "[llength $foreign] pins of other cells on a spare tie net, at most $most_loads inputs on one tie cell [lrange $foreign 0 3]"
check dont_touch [expr {[llength $untouched] == 0}] "[llength $untouched] spare gates or tie nets without dont_touch [lrange $untouched 0 3]"
check flop_inputs [expr {[llength $flop_ties] == 0}] "[llength $flop_ties] spare flop D, SI or SE pins off their tie net [lrange $flop_ties 0 3]"
check flop_clocks [expr {[llength $flop_clocks] == 0}] \
  "[llength $flop_clocks] spare flop clocks [expr {$tree_built ? "not on a tree buffer's net from $spare_clock_port" : "off the $spare_clock_port port's net (before the tree)"}] [lrange $flop_clocks 0 3]"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

if {![file isfile $chain_path]} {
  puts "FAIL scan_chains: $chain_path is missing"
  exit 1
}
set channel [open $chain_path]
set chained {}
set chain_count 0
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  if {![regexp {^chain\d+$} [lindex $words 0]] || ![string is digit -strict [lindex $words 1]]} {
    close $channel
    puts "FAIL scan_chains: $chain_path has a line that is not 'chainN COUNT FLOP...'"
    exit 1
  }
  incr chain_count
  foreach name [lrange $words 2 end] {
    if {[string match spare_* [lindex [split $name /] end]]} {
      lappend chained "$name ([lindex $words 0])"
    }
  }
}
close $channel
check scan_chains [expr {[llength $chained] == 0 && $chain_count > 0}] \
  "[llength $chained] spare flops among the $chain_count chains of $chain_path [lrange $chained 0 3]"

if {$failures} {
  puts "spare_table $block_name: $failures checks failed on $db_path, no table written"
  exit 1
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

# Cell names without the library suffix, unless two cells would meet.
set masters {}
dict for {cluster cells} $clusters {
  dict for {index inst} $cells {
    lappend masters [[$inst getMaster] getName]
  }
}
set masters [lsort -unique $masters]
set short [dict create]
foreach master $masters {
  dict set short $master [regsub {_ASAP7_75t_\w+$} $master {}]
}
if {[llength [lsort -unique [dict values $short]]] != [llength $masters]} {
  foreach master $masters {
    dict set short $master $master
  }
}
# Gates first, then flops and tie cells
set keyed {}
foreach master $masters {
  set group [expr {[string match SDF* $master] ? 1 : [string match TIE* $master] ? 2 : 0}]
  lappend keyed [list $group $master]
}
set columns {}
foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
  lappend columns [lindex $entry 1]
}
set cell_rows {}
set cluster_rows {}
set totals [dict create]
set flop_total 0
foreach cluster [lsort -integer [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]
  set counts [dict create]
  set xs {}
  set ys {}
  foreach index [lsort -integer [dict keys $cells]] {
    set inst [dict get $cells $index]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    lappend cell_rows [list [$inst getName] $master $cluster [format %.3f [um $x]] [format %.3f [um $y]]]
    dict incr counts $master
    dict incr totals $master
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    if {[is_flop $inst]} {
      incr flop_total
    }
  }
  set row [list $cluster \
    [format %.1f [um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]]] \
    [format %.1f [um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]]]
  foreach master $columns {
    lappend row [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  }
  lappend row [dict size $cells]
  lappend cluster_rows $row
}
set total_row [list total "" ""]
foreach master $columns {
  lappend total_row [dict get $totals $master]
}
lappend total_row [llength $cell_rows]

proc rst_line {row widths} {
  set cells {}
  foreach value $row width $widths {
    lappend cells [format "%-*s" $width $value]
  }
  string trimright [join $cells "  "]
}

# An RST simple table with columns as wide as their widest entry and an
# optional total as its last row.
proc rst_table {header rows {total {}}} {
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  foreach row [concat $rows [expr {$total eq {} ? {} : [list $total]}]] {
    set column 0
    foreach value $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $value])}]
      incr column
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set lines [list [join $rule "  "] [rst_line $header $widths] [join $rule "  "]]
  foreach row $rows {
    lappend lines [rst_line $row $widths]
  }
  if {$total ne {}} {
    lappend lines [rst_line $total $widths]
  }
  lappend lines [join $rule "  "]
  return [join $lines \n]
}

set header [list Cluster X Y]
foreach master $columns {
  lappend header [dict get $short $master]
}
lappend header Cells

set title "$block_name spare cells"
set text [list \
  ".. ============================================================================" \
  ".. [file tail $table_path]" \
  ".. Spare cells of $block_name" \
  ".. ============================================================================" \
  ".. Generated by scripts/spare_table.tcl from $db_path" \
  ".. (make spares BLOCK=$block_name). Do not edit." \
  "" \
  [string repeat = [string length $title]] \
  $title \
  [string repeat = [string length $title]] \
  "" \
  "The spare cells of $block_name, kept for metal-only changes, are [llength $cell_rows] cells in" \
  "[dict size $clusters] clusters, $flop_total of them scan flops that are on no chain." \
  "" \
  "" \
  "1 Clusters" \
  "==========" \
  "" \
  "Each cluster is listed with the centre of its cells in um and its cells" \
  "by type in the following table." \
  "" \
  [rst_table $header $cluster_rows $total_row] \
  "" \
  "" \
  "2 Cells" \
  "=======" \
  "" \
  "Every spare cell is listed with the lower left corner of its placement" \
  "in um in the following table." \
  "" \
  [rst_table {Name Cell Cluster X Y} $cell_rows] \
  ""]

set channel [open $table_path.partial w]
puts -nonewline $channel [join $text \n]
close $channel
file rename -force $table_path.partial $table_path
puts "spare_table: [llength $cell_rows] spare cells in [dict size $clusters] clusters written to $table_path"
exit 0
