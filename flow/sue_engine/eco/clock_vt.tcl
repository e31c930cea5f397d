# ------------------------------------------------------------------
# clock_vt.tcl
# Clock cells of the routed top back to LVT
# ------------------------------------------------------------------

# The plan keeps flops, clock gates and the clock tree on LVT. On run 27's
# top the tree step's timing repair left four buffers on the clock nets
# that feed bank clock pins as BUFx16f_ASAP7_75t_SL: one long-wire buffer
# of the design repair (wire14129) and three clones of the tree step's
# split (clksplit_35, 84 and 109), and the physical check failed on them.
# Their repair treats these nets as data, since they end at the banks'
# clock pins. ASAP7's LVT, RVT and SLVT layouts differ only in the
# threshold implant, so each such cell takes the LVT flavour of the same
# cell here and keeps its place and wires; the next step extracts the
# result again and repairs slew and capacitance, and the final stage
# reports its timing.

source [file join [file dirname [info script]] .. .. lib common.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics

set path [file join $build_dir 5_eco.odb]
if {![file exists $path]} {
  error "stage database $path is missing"
}
read_db $path
set db    [ord::get_db]
set block [ord::get_db_block]

# The cells that the physical check holds to LVT: flops, latches and clock
# gates, and every driver of a clock net.
set clock_drivers [dict create]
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

set swaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![regexp {^(\w+)_ASAP7_75t_(R|SL)$} $name -> cell vt]} {
    continue
  }
  set sequential [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]
  if {!$sequential && ![dict exists $clock_drivers [$inst getName]]} {
    continue
  }
  set lvt [$db findMaster ${cell}_ASAP7_75t_L]
  if {$lvt eq "NULL"} {
    error "clock cell [$inst getName] ($name) has no LVT flavour"
  }
  $inst swapMaster $lvt
  puts [format "CLOCK VT %s %s to %s" [$inst getName] $name [$lvt getName]]
  incr swaps
}
write_metric clock_vt_swaps $swaps

if {$swaps} {
  save_stage 5_eco.odb
} else {
  puts "CLOCK VT every clock cell is LVT; 5_eco.odb left as it is"
}
