# ------------------------------------------------------------------
# power.tcl
# Cell power of one level under recorded activity
# ------------------------------------------------------------------

# Run by power_checks.py, with the settings in POWER_* variables of the
# environment. POWER_RUNS lists {name SAIF scope} for each load.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is missing"
  }
  return $::env($name)
}

proc plain {name} {
  string map {\\ {}} $name
}

set out_dir [setting POWER_OUT]
file mkdir $out_dir

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

foreach lib [setting POWER_LIBS] {
  read_liberty $lib
}
read_db [setting POWER_DB]
read_spef [setting POWER_SPEF]

# Ports take their drivers and loads from the constraints. No clock is
# defined: OpenSTA would give every pin of a clock network, gated or not,
# the clock's own rate in place of the recorded one.
source [setting POWER_SDC]
if {[llength [all_clocks]]} {
  error "[setting POWER_SDC] defines clocks; only port drivers and loads belong in the power session"
}

set block [ord::get_db_block]
set db_of [dict create]
foreach inst [$block getInsts] {
  dict set db_of [plain [$inst getName]] $inst
}

# ------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [plain [get_full_name $inst]] 1
}

set master_kind [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $master_kind $name]} continue
  set lib_cell [get_lib_cells -quiet */$name]
  if {[$master isBlock]} {
    dict set master_kind $name macro
  } elseif {$lib_cell eq ""} {
    dict set master_kind $name physical
  } elseif {[regexp {^ICG} $name]} {
    dict set master_kind $name gate
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    dict set master_kind $name buffer
  } else {
    dict set master_kind $name logic
  }
}

proc instance_kind {inst} {
  global master_kind registers
  set kind [dict get $master_kind [[$inst getMaster] getName]]
  if {$kind eq "logic" && [dict exists $registers [plain [$inst getName]]]} {
    return sequential
  }
  return $kind
}

# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------

# Each cell that a clock port reaches through buffers, inverters and
# clock gates, with the cell or port that drives its clock input. A gate
# also names its enable net, by which a gate that the tree step cloned
# (clksplit_N) is found in its original's group.
set tree [open [file join $out_dir clock_tree.tsv] w]
puts $tree "instance\tkind\tparent\troot\tenable"
set visited [dict create]
foreach port [setting POWER_CLOCKS] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port is missing or unconnected"
  }
  set queue [list [list [$bterm getNet] $port]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parent
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      set kind [instance_kind $inst]
      if {$kind ni {buffer gate sequential macro}} continue
      if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {$kind eq "sequential" && [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[dict exists $visited $name]} continue
      dict set visited $name 1
      set enable ""
      if {$kind eq "gate"} {
        set enable_pin [$inst findITerm ENA]
        if {$enable_pin eq "NULL" || [$enable_pin getNet] eq "NULL"} {
          error "clock gate $name has no enable net"
        }
        set enable [[$enable_pin getNet] getName]
      }
      puts $tree "$name\t$kind\t$parent\t$port\t$enable"
      if {$kind in {buffer gate}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $name]
          }
        }
      }
    }
  }
}
close $tree

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

foreach run [setting POWER_RUNS] {
  lassign $run run_name activity scope
  if {![file exists $activity]} {
    error "activity file $activity is missing"
  }

  # Annotations of the run before are taken off, so that a pin this file
  # misses counts as unannotated rather than with stale activity.
  unset_power_activity -pins [get_pins -hierarchical *]
  read_saif -scope $scope $activity
  report_activity_annotation -report_unannotated > [file join $out_dir $run_name.annotation.rpt]
  report_power -digits 6 > [file join $out_dir $run_name.power.rpt]

  set table [open [file join $out_dir $run_name.instances.tsv] w]
  puts $table "instance\tmaster\tkind\tinternal_w\tswitching_w\tleakage_w"
  set pins 0
  set annotated 0
  foreach inst [sta::network_leaf_instances] {
    set name [plain [get_full_name $inst]]
    if {![dict exists $db_of $name]} {
      error "the timer's instance $name is not in the database"
    }
    set kind [instance_kind [dict get $db_of $name]]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    puts $table [join [list $name [get_property $inst ref_name] $kind $internal $switching $leakage] \t]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr pins
      if {[lindex [get_property $pin activity] 2] eq "saif"} {
        incr annotated
      }
    }
  }
  close $table
  puts "RUN $run_name pins $pins annotated $annotated"
}
