#!/usr/bin/env tclsh
# ============================================================================
# run_bist.tcl
# Memory BIST simulation of the final netlists
# ============================================================================

# Usage, from the project's root:
#   tclsh tests/bist/run_bist.tcl [--netlist V] [--bank-netlist V] [--build DIR]
# The defaults are the flow's final netlists of both levels.

set caller [pwd]
set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

proc fail {message} {
  puts "BIST GATE FAIL: $message"
  exit 1
}

proc elapsed {start} {
  format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]
}

proc read_file {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$what $path is missing"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ---------------------------------------------------------------- options
set options [dict create \
  --netlist      build/sue_engine/6_final.v \
  --bank-netlist build/sue_bank/6_final.v \
  --build        build/bist]
foreach {key value} $argv {
  if {![dict exists $options $key] || $value eq ""} {
    fail "unknown option or missing value: $key $value"
  }
  dict set options $key [file normalize [file join $caller $value]]
}
set netlist      [file normalize [dict get $options --netlist]]
set bank_netlist [file normalize [dict get $options --bank-netlist]]
set build        [file normalize [dict get $options --build]]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set started [clock milliseconds]

foreach tool {verilator git sha256sum} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}

# ---------------------------------------------------------------- netlists
# The top must place the bank eight times, and the bank must hold four
# table macros and one queue macro.
proc count_instances {text type} {
  llength [regexp -all -inline -line "^\[ \t\]*$type\[ \t\]+\\S+\[ \t\]*\\(" $text]
}

set top_text [read_file $netlist "top netlist"]
if {![regexp -line {^\s*module\s+sue_engine\s*\(} $top_text]} {
  fail "$netlist defines no module sue_engine"
}
set banks [count_instances $top_text sue_bank]
if {$banks != 8} {
  fail "$netlist places sue_bank $banks times, not 8"
}
unset top_text

set bank_text [read_file $bank_netlist "bank netlist"]
if {![regexp -line {^\s*module\s+sue_bank\s*\(} $bank_text]} {
  fail "$bank_netlist defines no module sue_bank"
}
set tables [count_instances $bank_text fakeram_256x64]
set queues [count_instances $bank_text fakeregfile_64x64]
if {$tables != 4 || $queues != 1} {
  fail "$bank_netlist holds $tables table and $queues queue macros, not 4 and 1"
}
unset bank_text

# Commit, local changes to the bench's own files and netlist identity, for
# the run record.
set bench_files [list tb/sue_fault_pkg.sv tb/sue_ref_pkg.sv models/fakeram_256x64.sv models/fakeregfile_64x64.sv \
                 tests/bist tests/scan/cell_models.tcl]
set commit [exec git rev-parse --short HEAD]
set changed [string trim [exec git status --porcelain -- {*}$bench_files]]
puts "commit $commit[expr {$changed eq "" ? "" : ", changed: [join [lmap line [split $changed \n] {lindex $line end}] {, }]"}]"
foreach path [list $netlist $bank_netlist] {
  set digest [lindex [exec sha256sum $path] 0]
  set stamp [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}]
  puts "netlist $path, $stamp, sha256 [string range $digest 0 15]"
}
puts "macros: $banks banks x ($tables table + $queues queue) = [expr {$banks * ($tables + $queues)}]"

# ---------------------------------------------------------------- cell models
file mkdir $build
set step [clock milliseconds]
if {[catch {exec tclsh tests/scan/cell_models.tcl $build/cells.v $platform/lib/NLDM $netlist $bank_netlist 2>@1} message]} {
  puts $message
  fail "no cell models"
}
puts "$message ([elapsed $step] s)"

# ---------------------------------------------------------------- build
set sources [list tb/sue_fault_pkg.sv tb/sue_ref_pkg.sv models/fakeram_256x64.sv models/fakeregfile_64x64.sv \
             $build/cells.v $netlist $bank_netlist tests/bist/bist_gate_tb.sv]

# C++ at -O0, as for the scan shift simulation, to keep the build of the
# top short.
set step [clock milliseconds]
set command [list verilator --binary --timing -j 3 --threads 1 --top-module bist_gate_tb \
  --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS -O0 -Mdir $build/obj -o bist_gate {*}$sources]
if {[catch {exec {*}$command >& $build/compile.log} message]} {
  puts [exec tail -n 30 $build/compile.log]
  fail "verilator did not build the testbench (see $build/compile.log)"
}
puts "compile: [elapsed $step] s"

# ---------------------------------------------------------------- runs
# Each run starts from random flop and memory contents, one from all ones.
# The masked run keeps the expected failing macros but applies no fault, and
# must fail.
set runs {
  clean       {+test=clean +verilator+rand+reset+2 +verilator+seed+3}
  clean_ones  {+test=clean +verilator+rand+reset+1}
  fault       {+test=fault +verilator+rand+reset+2 +verilator+seed+5}
  masked      {+test=fault +mask_fault +verilator+rand+reset+2 +verilator+seed+5}
  every_macro {+test=every_macro +verilator+rand+reset+2 +verilator+seed+7}
}
set expected_runs {clean 2 clean_ones 2 fault 3 masked 3 every_macro 41}
set failed {}
set rows {}
dict for {run plusargs} $runs {
  unset -nocomplain cycles
  set log $build/$run.log
  set step [clock milliseconds]
  set status [catch {exec $build/obj/bist_gate {*}$plusargs >& $log} message]
  set seconds [elapsed $step]
  set output [read_file $log "simulation log"]
  set verdict ""
  regexp -line {^BIST (PASS|FAIL)} $output -> verdict
  regexp -line {^FIGURE cycles (\d+)} $output -> cycles
  puts "simulate $run: $seconds s, [expr {[info exists cycles] ? "$cycles cycles, " : ""}]verdict [expr {$verdict eq "" ? "none" : $verdict}]"
  set faults [regexp -all -inline -line {^fault: .*$} $output]
  if {[llength $faults] > 4} {
    set faults [list "fault: [llength $faults] faults applied in turn"]
  }
  foreach line [concat $faults [regexp -all -inline -line {^(?:error: |DRAIN ).*$} $output]] {
    puts "  $line"
  }
  set found 0
  foreach {whole name start from_start from_accept closed bits reported} \
      [regexp -all -inline -line {^RUN (\S+) start\s+(\S+) from_start (\d+) from_accept (\d+) closed (\d+) fail_bits (\S+) reported (.*)$} $output] {
    if {$run ne "masked"} {
      lappend rows [list $run $name $start $from_start $from_accept $closed $bits $reported]
    }
    incr found
  }
  if {$found != [dict get $expected_runs $run]} {
    lappend failed "$run ($found of [dict get $expected_runs $run] BIST runs reported)"
    continue
  }

  if {$run eq "masked"} {
    if {$verdict ne "FAIL" || ![regexp -line {table_fault: failing macros reported: none; expected: } $output]} {
      lappend failed "$run (a missing report was not caught)"
    } else {
      puts "  masked: failed as it must"
    }
    continue
  }
  if {$status || $verdict ne "PASS"} {
    if {$status && $verdict eq ""} {
      puts [exec tail -n 20 $log]
    }
    lappend failed $run
  }
}

# ---------------------------------------------------------------- results
puts ""
puts [format "%-12s %-12s %-9s %10s %11s %8s  %-10s  %s" run bist start from_start from_accept closed fail_bits reported]
foreach row $rows {
  puts [format "%-12s %-12s %-9s %10s %11s %8s  %-10s  %s" {*}$row]
}
puts ""
if {[llength $failed]} {
  fail "[join $failed {, }], [elapsed $started] s"
}
puts "BIST GATE PASS: [llength $rows] BIST runs on 40 macros, [dict size $runs] simulations, [elapsed $started] s"
exit 0
