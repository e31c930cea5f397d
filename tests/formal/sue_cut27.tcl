# ============================================================================
# sue_cut27.tcl
# Yosys cut of the top around bank 4's BIST compare
# ============================================================================

# Run as CUT_RTL=<rtl folder> CUT_NAME=<module> CUT_OUT=<file stem> yosys -c sue_cut27.tcl.
# With CUT_CONE=1 the forward cone of the mutated register is checked first.

yosys -import

set rtl    $::env(CUT_RTL)
set name   $::env(CUT_NAME)
set output $::env(CUT_OUT)

proc lines {path} {
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  if {$text eq ""} {
    return {}
  }
  return [split $text \n]
}

proc fail {message} {
  puts "CUT FAIL: $message"
  exit 1
}

# ---------------------------------------------------------------- read
# The RTL is read with the options of sign-off's mutant build, but with the
# hierarchy kept so that whole instances can be cut away.
set files [list $rtl/sue_pkg.sv]
foreach path [lsort [glob $rtl/*.sv]] {
  if {[file tail $path] ne "sue_pkg.sv"} {
    lappend files $path
  }
}

# macros and the clock-gate cell as empty boxes, since all of them are cut
set channel [open $output.boxes.v w]
puts $channel {module fakeram_256x64(input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [63:0] wd_in, output [63:0] rd_out);
endmodule
module fakeregfile_64x64(input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in,
  input [63:0] wmask_in, input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out);
endmodule
module ICGx2_ASAP7_75t_L(output GCLK, input CLK, input ENA, input SE);
endmodule}
close $channel
read_verilog -lib $output.boxes.v
read_slang --keep-hierarchy --top sue_engine -j 1 --single-unit --compat vcs --timescale 1ns/1ps \
  --ignore-timing --ignore-assertions --unroll-limit 100000 -I$rtl {*}$files
hierarchy -top sue_engine

# ---------------------------------------------------------------- cone
# Every signal that the mutant can change lies in the forward cone of the
# register it changes. The cut must hold all of it, and nothing else of it
# may reach a port.
set cone_ports {mbist_fail reg_rdata}
set cone_registers {g_column[0].u_control.bist_fail_seen mid_bist_fail west_bist_fail
                    u_bank4.u_table.bist_fail u_bist.fail u_bist.fail_bits
                    u_reg_file.core_rdata u_reg_block.reg_rdata}
if {[info exists ::env(CUT_CONE)] && $::env(CUT_CONE)} {
  design -save hierarchy
  flatten
  opt_clean
  select -set cone w:u_bank4.u_table.bist_queue_d %co*
  tee -q -o $output.cone_ports select -list @cone o:* %i
  tee -q -o $output.cone_registers select -list @cone {t:$dff} {t:$adff} {t:$aldff} {t:$dlatch} {t:$mem_v2} %u %u %u %u %i %co1 w:* %i
  set found_ports {}
  foreach path [lines $output.cone_ports] {
    lappend found_ports [lindex [split $path /] 1]
  }
  set found_registers {}
  foreach path [lines $output.cone_registers] {
    lappend found_registers [lindex [split $path /] 1]
  }
  if {[lsort $found_ports] ne [lsort $cone_ports]} {
    fail "the cone reaches the ports [lsort $found_ports]"
  }
  if {[lsort $found_registers] ne [lsort $cone_registers]} {
    fail "the cone holds the registers [lsort $found_registers]"
  }
  puts "CONE: ports [lsort $found_ports]"
  puts "CONE: registers [lsort $found_registers]"
  design -load hierarchy
}

# ---------------------------------------------------------------- cut
# Instances outside the BIST path leave the cut. Their outputs become free
# inputs, which take every value that the removed logic could drive.
set top_cut {u_bank0 u_bank1 u_bank2 u_bank3 u_bank5 u_bank6 u_bank7
             u_ingress u_crossbar u_drain u_sequencer}
set bank_cut {u_combiner u_queue u_queue_ram u_table_ram0 u_table_ram1 u_table_ram2
              u_table_ram3 u_in_pair_gate}
set table_cut {u_adder u_read_gate u_drain_gate u_stage_d_gate u_out_gate
               u_stage_a1_gate u_stage_a2_gate u_write_gate u_zero_gate}

set bank  {sue_bank$sue_engine.u_bank4}
set table {sue_bank_table$sue_engine.u_bank4.u_table}
foreach instance $top_cut {
  expose -evert -sep __ sue_engine/$instance
}
foreach instance $bank_cut {
  expose -evert -sep __ $bank/$instance
}
foreach instance $table_cut {
  expose -evert -sep __ $table/$instance
}
hierarchy -top sue_engine
flatten
opt_clean

# Ports made inside bank 4 are unconnected after flattening, so they are
# raised to top-level inputs here.
setundef -undriven -undef -expose sue_engine

# ---------------------------------------------------------------- outputs
# Only the BIST pins and the register port stay as outputs. The cone check
# above shows that no other output can differ.
set keep {mbist_fail mbist_done reg_rdata reg_ack}
tee -q -o $output.outputs select -list sue_engine/o:*
foreach path [lines $output.outputs] {
  set port [lindex [split $path /] 1]
  if {[lsearch -exact $keep $port] < 0} {
    delete -port sue_engine/$port
  }
}
opt_clean

# The table's clock gates are cut, so the registers that they clock (only
# background_d remains) become free inputs too.
expose -evert-dff -sep __ {sue_engine/w:u_bank4.u_table.*_clk} {%co:+[CLK]} {sue_engine/t:$dff} %i
delete -port {sue_engine/o:*__d} {sue_engine/o:*__c}
opt_clean

set registers [list {sue_engine/t:$dff} {sue_engine/t:$adff} {sue_engine/t:$aldff} %u %u]
tee -q -o $output.clocks select -list {*}$registers {%x:+[CLK]} {*}$registers %d
if {[lsort [lines $output.clocks]] ne {sue_engine/clk sue_engine/reg_clk}} {
  fail "registers on clocks other than clk and reg_clk: [lines $output.clocks]"
}

# ---------------------------------------------------------------- inputs
tee -q -o $output.used select -list {sue_engine/c:*} %ci1 sue_engine/i:* %i
tee -q -o $output.inputs select -list sue_engine/i:*
set used [lines $output.used]
foreach path [lines $output.inputs] {
  if {[lsearch -exact $used $path] < 0} {
    delete -port $path
  }
}
opt_clean

# ---------------------------------------------------------------- names
yosys cd sue_engine
yosys rename u_bank4.combiner_hit u_bank4__combiner_hit
yosys rename u_bank4.u_table.background_d__q u_bank4__background_d
yosys rename u_bank4.u_table.table_read_data u_bank4__table_read_data
yosys rename u_bank4.u_table.queue_read_data u_bank4__queue_read_data
yosys cd ..
yosys rename sue_engine $name

tee -q -o $output.ports select -list $name/i:* $name/o:*
foreach path [lines $output.ports] {
  if {[string first . $path] >= 0} {
    fail "port with a hierarchical name left: $path"
  }
}
tee -q -o $output.registers select -list "$name/t:\$dff" "$name/t:\$adff" "$name/t:\$aldff" %u %u %co1 w:* %i
set kept {}
foreach path [lines $output.registers] {
  lappend kept [lindex [split $path /] 1]
}
foreach register $cone_registers {
  if {[lsearch -exact $kept $register] < 0} {
    fail "cone register $register is not in the cut"
  }
}
foreach port $cone_ports {
  if {[lsearch -exact [lines $output.ports] $name/$port] < 0} {
    fail "cone port $port is not in the cut"
  }
}

stat
write_verilog -noattr $output.v
