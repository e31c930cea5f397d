#!/usr/bin/env tclsh
# ============================================================================
# run_xcheck.tcl
# Four-state control-output check in Icarus
# ============================================================================

# Usage: tclsh tests/xcheck/run_xcheck.tcl [--inject]
# --inject forces ing_ready unknown in the bench, to show that the check fails.

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

set build build/xcheck
if {[info exists ::env(XCHECK_BUILD)]} {
  set build $::env(XCHECK_BUILD)
}
file mkdir $build

# sources
set files [list rtl/sue_pkg.sv tb/sue_fault_pkg.sv]
foreach path [lsort [glob rtl/*.sv]] {
  if {$path ne "rtl/sue_pkg.sv"} {
    lappend files $path
  }
}
foreach path [lsort [glob models/*.sv]] {
  lappend files $path
}
lappend files tests/xcheck/sue_icg_model.sv tests/xcheck/sue_xcheck_tb.sv

# compile
set image $build/sue_xcheck.vvp
if {[catch {exec iverilog -g2012 -o $image -s sue_xcheck_tb {*}$files 2>@1} message]} {
  puts $message
  puts "XCHECK FAIL: iverilog did not compile the design"
  exit 1
}

# run
set plusargs {}
if {[lsearch -exact $argv --inject] >= 0} {
  lappend plusargs +inject_unknown
}
catch {exec vvp -n $image {*}$plusargs 2>@1} log
set channel [open $build/sue_xcheck.log w]
puts $channel $log
close $channel
puts $log

set lines [split [string trim $log] \n]
set verdict [lindex [lsearch -all -inline -regexp $lines {^XCHECK (PASS|FAIL)}] end]
if {$verdict ne "XCHECK PASS"} {
  if {$verdict eq ""} {
    puts "XCHECK FAIL: the simulation gave no verdict"
  }
  exit 1
}
exit 0
