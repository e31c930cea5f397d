#!/usr/bin/env tclsh
# ============================================================================
# run_scan.tcl
# Scan shift simulation of the final netlists
# ============================================================================

# Usage, from the project's root:
#   tclsh tests/scan/run_scan.tcl sue_bank|sue_engine [--netlist V] [--chains TXT]
#     [--bank-netlist V] [--bank-chains TXT] [--sdc SDC] [--build DIR] [--simulator verilator|icarus]
# The defaults are the flow's final netlists and chain files.

# Paths on the command line are taken from where it was given.
set caller [pwd]
set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

proc fail {message} {
  puts "SCAN FAIL: $message"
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
set level [lindex $argv 0]
if {$level ni {sue_bank sue_engine}} {
  fail "the first argument must be sue_bank or sue_engine"
}
set options [dict create \
  --netlist      build/$level/6_final.v \
  --chains       build/$level/scan_chains.txt \
  --bank-netlist build/sue_bank/6_final.v \
  --bank-chains  build/sue_bank/scan_chains.txt \
  --sdc          constraints/$level/shift.sdc \
  --build        build/scan/$level \
  --simulator    verilator]
foreach {key value} [lrange $argv 1 end] {
  if {![dict exists $options $key] || $value eq ""} {
    fail "unknown option or missing value: $key $value"
  }
  if {$key ne "--simulator"} {
    set value [file join $caller $value]
  }
  dict set options $key $value
}
set build     [dict get $options --build]
set simulator [dict get $options --simulator]
if {$simulator ni {verilator icarus}} {
  fail "unknown simulator $simulator"
}
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set liberty_dir $platform/lib/NLDM
set started [clock milliseconds]

# ---------------------------------------------------------------- chain files
# One line a chain: chainN, its flop count, then the flops from scan_in to
# scan_out. A bank flop seen from the top is written u_bankK/NAME.
proc read_chains {path} {
  set chains [dict create]
  set number 0
  foreach line [split [read_file $path "chain file"] \n] {
    incr number
    if {[string trim $line] eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    if {![regexp {^chain(0|[1-9][0-9]*)$} [lindex $words 0] -> chain] || ![string is digit -strict [lindex $words 1]]} {
      fail "$path line $number is not 'chainN COUNT FLOP...'"
    }
    set flops [lrange $words 2 end]
    if {[lindex $words 1] != [llength $flops]} {
      fail "$path: chain$chain gives [lindex $words 1] flops and lists [llength $flops]"
    }
    if {![llength $flops]} {
      fail "$path: chain$chain is empty"
    }
    if {[dict exists $chains $chain]} {
      fail "$path: chain$chain is listed twice"
    }
    dict set chains $chain $flops
  }
  if {![dict size $chains]} {
    fail "$path lists no chain"
  }
  for {set chain 0} {$chain < [dict size $chains]} {incr chain} {
    if {![dict exists $chains $chain]} {
      fail "$path: chains are not numbered 0 to [expr {[dict size $chains] - 1}]"
    }
  }
  set seen [dict create]
  dict for {chain flops} $chains {
    foreach flop $flops {
      if {[dict exists $seen $flop]} {
        fail "$path: $flop is on chain[dict get $seen $flop] and chain$chain"
      }
      dict set seen $flop $chain
    }
  }
  return $chains
}

# ---------------------------------------------------------------- netlists
# The module's ports and its scan flops (SDFH cells) by plain name.
proc read_netlist {path module} {
  set text [read_file $path netlist]
  if {![regexp -line -indices "^\[ \t\]*module\[ \t\]+$module\[ \t\]*\\(" $text found]} {
    fail "$path defines no module $module"
  }
  set body [string range $text [lindex $found 0] end]
  set body [string range $body 0 [string first endmodule $body]]

  set ports {}
  foreach {whole direction msb lsb name} [regexp -all -inline -line {^[ \t]*(input|output|inout)[ \t]+(?:\[(\d+):(\d+)\][ \t]*)?([A-Za-z_]\w*)[ \t]*;} $body] {
    set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    lappend ports [list $name $direction $width]
  }
  if {![llength $ports]} {
    fail "$path: module $module has no ports"
  }

  set flops [dict create]
  set instances [dict create]
  foreach {whole type name} [regexp -all -inline -line {^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(} $body] {
    if {$type in {module input output inout wire assign}} continue
    set plain [string trimleft $name \\]
    dict set instances $plain $type
    if {[string match SDFH* $type]} {
      dict set flops $plain $type
    }
  }
  return [list $ports $flops $instances]
}

# ---------------------------------------------------------------- shift mode
# Clock ports and case analysis from the mode's SDC.
proc read_shift_mode {path} {
  set text [read_file $path "shift constraints"]
  set period ""
  set clocks {}
  foreach {whole value port} [regexp -all -inline -line {^\s*create_clock\s.*-period\s+(\S+)\s.*\[get_ports\s+\{?(\w+)\}?\]} $text] {
    if {$period ne "" && $value != $period} {
      fail "$path: shift clocks of different periods ($period, $value) are not simulated"
    }
    set period $value
    lappend clocks $port
  }
  if {![llength $clocks]} {
    fail "$path creates no clock on a port"
  }
  set cases [dict create]
  foreach {whole value port} [regexp -all -inline -line {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]} $text] {
    dict set cases $port $value
  }
  if {![dict exists $cases scan_en] || [dict get $cases scan_en] != 1} {
    fail "$path does not hold scan_en at 1"
  }
  return [list $period $clocks $cases]
}

# ---------------------------------------------------------------- checks
set chains [read_chains [dict get $options --chains]]
lassign [read_netlist [dict get $options --netlist] $level] ports flops instances
lassign [read_shift_mode [dict get $options --sdc]] period clock_ports cases
set netlists [list [file normalize [dict get $options --netlist]]]

if {$level eq "sue_engine"} {
  set bank_chains [read_chains [dict get $options --bank-chains]]
  lassign [read_netlist [dict get $options --bank-netlist] sue_bank] bank_ports bank_flops
  lappend netlists [file normalize [dict get $options --bank-netlist]]
} else {
  set bank_chains {}
  set bank_flops {}
}

# The chains cover every functional scan flop once and no spare flop
# (spare_*), which the flow leaves off the chains.
set spare_total 0
proc check_cover {what chains flops} {
  global spare_total
  set functional 0
  set spares 0
  dict for {name type} $flops {
    if {[string match spare_* $name]} {
      incr spares
    } else {
      incr functional
    }
  }
  set listed 0
  dict for {chain names} $chains {
    foreach name $names {
      if {![dict exists $flops $name]} {
        fail "$what chain$chain: $name is not a scan flop of the netlist"
      }
      if {[string match spare_* $name]} {
        fail "$what chain$chain: $name is a spare flop, which belongs on no chain"
      }
      incr listed
    }
  }
  puts "cover $what: $listed of $functional functional scan flops on the chains, $spares spare flops off the chains"
  if {$listed != $functional} {
    fail "$what: the chains hold $listed flops and the netlist $functional functional scan flops"
  }
  incr spare_total $spares
}

set top_names {}
if {$level eq "sue_bank"} {
  check_cover sue_bank $chains $flops
} else {
  check_cover sue_bank $bank_chains $bank_flops
  # Each bank stretch of a top chain must be one of the bank's chains, whole.
  dict for {chain names} $chains {
    set stretches [dict create]
    foreach name $names {
      if {[regexp {^([^/]+)/(.+)$} $name -> bank inner]} {
        if {![dict exists $instances $bank] || [dict get $instances $bank] ne "sue_bank"} {
          fail "chain$chain: $bank is not a sue_bank instance of the top netlist"
        }
        dict lappend stretches $bank $inner
      } else {
        lappend top_names $name
      }
    }
    dict for {bank inner} $stretches {
      set match 0
      dict for {bank_chain bank_names} $bank_chains {
        if {[join $inner \n] eq [join $bank_names \n]} {
          set match 1
        }
      }
      if {!$match} {
        fail "chain$chain: the $bank stretch ([llength $inner] flops) is none of the bank's chains"
      }
    }
  }
  set top_chains [dict create 0 $top_names]
  check_cover sue_engine $top_chains $flops
}

# One scan_in and scan_out bit for each chain.
set chain_count [dict size $chains]
set port_names {}
foreach port $ports {
  lassign $port name direction width
  dict set port_names $name [list $direction $width]
}
foreach {name direction} {scan_in input scan_out output scan_en input} {
  if {![dict exists $port_names $name] || [lindex [dict get $port_names $name] 0] ne $direction} {
    fail "$level has no $direction port $name"
  }
}
foreach name {scan_in scan_out} {
  if {[lindex [dict get $port_names $name] 1] != $chain_count} {
    fail "$name has [lindex [dict get $port_names $name] 1] bits for $chain_count chains"
  }
}
foreach name [concat $clock_ports [dict keys $cases]] {
  if {![dict exists $port_names $name]} {
    fail "[dict get $options --sdc] names port $name, which $level lacks"
  }
}

# ---------------------------------------------------------------- bench files
file mkdir $build
set generate_start [clock milliseconds]
if {[catch {exec tclsh tests/scan/cell_models.tcl $build/cells.v $liberty_dir {*}$netlists 2>@1} message]} {
  puts $message
  fail "no cell models"
}
puts $message

set longest 0
set lengths {}
dict for {chain names} $chains {
  lappend lengths [llength $names]
  set longest [expr {max($longest, [llength $names])}]
}
set channel [open $build/scan_shift_chains.svh w]
puts $channel "localparam int SHIFT_PERIOD = $period;"
puts $channel "localparam int CHAIN_COUNT  = $chain_count;"
puts $channel "localparam int LONGEST      = $longest;"
puts $channel "\nfunction automatic int chain_length(int chain);"
puts $channel "  case (chain)"
set chain 0
foreach length $lengths {
  puts $channel [format "    %-8s return %d;" $chain: $length]
  incr chain
}
puts $channel "    default: return 0;"
puts $channel "  endcase"
puts $channel "endfunction"
close $channel

# Clocks run together at the SDC's shift period, case analysis sets its
# pins, resets (*rst_n) stay released and every other input is held low.
set connections {}
foreach port $ports {
  lassign $port name direction width
  if {$name in $clock_ports} {
    set signal clock
  } elseif {$name eq "scan_in" || $name eq "scan_out"} {
    set signal $name
  } elseif {[dict exists $cases $name]} {
    set signal "1'b[dict get $cases $name]"
  } elseif {$direction eq "input" && [string match *rst_n $name]} {
    set signal reset_n
  } elseif {$direction eq "input"} {
    set signal "'0"
  } else {
    set signal ""
  }
  lappend connections [format "    .%-14s (%s)" $name $signal]
}

# Flop QN pins by chain position, position 1 in bit 0.
proc probe {name} {
  if {[regexp {^([^/]+)/(.+)$} $name -> bank inner]} {
    return "dut.$bank.\\$inner .QN"
  }
  return "dut.\\$name .QN"
}

set channel [open $build/scan_shift_dut.svh w]
puts $channel "wire \[CHAIN_COUNT-1:0\] scan_out;\n"
puts $channel "$level dut ("
puts $channel [join $connections ",\n"]
puts $channel ");\n"
puts $channel "logic \[LONGEST-1:0\] chain_state \[CHAIN_COUNT\];"
dict for {chain names} $chains {
  set bits [lmap name [lreverse $names] {probe $name}]
  if {[llength $names] < $longest} {
    set bits [linsert $bits 0 "{[expr {$longest - [llength $names]}]{1'b0}}"]
  }
  puts $channel "assign chain_state\[$chain\] = {\n  [join $bits ",\n  "]\n};"
}
close $channel
puts "generate: [elapsed $generate_start] s"

# ---------------------------------------------------------------- simulation
set sources [list tb/sue_fault_pkg.sv models/fakeram_256x64.sv models/fakeregfile_64x64.sv \
             $build/cells.v {*}$netlists tests/scan/scan_shift_tb.sv]
set compile_start [clock milliseconds]

# C++ at -O0: the run takes seconds, and the compiler's optimizer would
# double the build of the top.
if {$simulator eq "verilator"} {
  set command [list verilator --binary --timing -j 2 --threads 1 --top-module scan_shift_tb \
    --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    -CFLAGS -O0 -Mdir $build/obj -I$build -o scan_shift {*}$sources]
  set image [list $build/obj/scan_shift]
  set runs {
    zero_start   {+verilator+rand+reset+0}
    ones_reset   {+verilator+rand+reset+1 +reset_asserted}
    random_start {+verilator+rand+reset+2 +verilator+seed+11}
  }
} else {
  set command [list iverilog -g2012 -s scan_shift_tb -I$build -o $build/scan_shift.vvp {*}$sources]
  set image [list vvp -n $build/scan_shift.vvp]
  set runs {
    unknown_start {}
  }
}
if {[catch {exec {*}$command >& $build/compile.log} message]} {
  puts [exec tail -n 30 $build/compile.log]
  fail "$simulator did not build the testbench (see $build/compile.log)"
}
puts "compile: [elapsed $compile_start] s"

# Each run starts from its own flop state; one holds the resets asserted.
set results [dict create]
dict for {run plusargs} $runs {
  set log $build/$run.log
  set run_start [clock milliseconds]
  set status [catch {exec {*}$image {*}$plusargs >& $log} message]
  puts "simulate $run: [elapsed $run_start] s"
  set output [read_file $log "simulation log"]
  if {$status} {
    puts [exec tail -n 30 $log]
    fail "the $run run stopped with an error (see $log)"
  }
  if {![regexp -line {^SCAN SHIFT (PASS|FAIL)} $output]} {
    fail "the $run run gave no verdict (see $log)"
  }
  foreach {whole chain position} [regexp -all -inline -line {^STATE chain (\d+) position (\d+):.*$} $output] {
    puts "$run: $whole  ([lindex [dict get $chains $chain] [expr {$position - 1}]])"
  }
  foreach line [regexp -all -inline -line {^MISMATCH .*$} $output] {
    puts "$run: $line"
  }
  foreach {whole chain length inverting start_ones compared out_errors state_errors apparent apparent_inverting} \
      [regexp -all -inline -line {^CHAIN (\d+) length (\d+) inverting (\d) start_ones (\d+) compared (\d+) out_errors (\d+) state_errors (\d+) apparent (-?\d+) inverting (\d)$} $output] {
    dict set results $run $chain [list $length $compared $out_errors $state_errors $apparent $apparent_inverting]
  }
}

# ---------------------------------------------------------------- results
# A cell gives scan_out and flop-state errors, and the delay and inversion
# that scan_out showed instead.
set header [format "%-6s %7s %10s %9s" chain length inverting compared]
foreach run [dict keys $runs] {
  append header [format "  %-24s" $run]
}
puts "\n$header"
set failed 0
set flop_count 0
dict for {chain names} $chains {
  set length [llength $names]
  incr flop_count $length
  set row [format "%-6s %7d %10d" $chain $length [expr {$length % 2}]]
  set shown_compared ""
  set cells {}
  set pass 1
  foreach run [dict keys $runs] {
    if {![dict exists $results $run $chain]} {
      lappend cells "FAIL no result"
      set pass 0
      continue
    }
    lassign [dict get $results $run $chain] simulated compared out_errors state_errors apparent apparent_inverting
    set shown_compared $compared
    if {$simulated == $length && $compared > 0 && $out_errors == 0 && $state_errors == 0} {
      lappend cells pass
    } else {
      set shift [expr {$apparent < 0 ? "none" : "$apparent/$apparent_inverting"}]
      lappend cells "FAIL $out_errors/$state_errors $shift"
      set pass 0
    }
  }
  append row [format " %9s" $shown_compared]
  foreach cell $cells {
    append row [format "  %-24s" $cell]
  }
  puts $row
  if {!$pass} {
    incr failed
  }
}
puts ""
if {$failed} {
  fail "$level: $failed of $chain_count chains, $simulator, [elapsed $started] s"
}
puts "SCAN PASS: $level, $chain_count chains, $flop_count flops, $spare_total spare flops off the chains, [dict size $runs] runs, $simulator, [elapsed $started] s"
exit 0
