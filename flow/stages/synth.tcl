# ============================================================================
# synth.tcl
# Yosys synthesis of one level at the slow corner
# ============================================================================

yosys -import

set block   $::env(BLOCK)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# ---------------------------------------------------------------- libraries
set nldm $::env(ASAP7_LIB_DIR)
set flop_lib   $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $nldm/fakeram_256x64.lib $nldm/fakeregfile_64x64.lib]
set logic_libs {}
foreach vt {LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
        dict set logic_libs $vt $group [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
set all_logic_libs [concat {*}[dict values [dict get $logic_libs LVT]] {*}[dict values [dict get $logic_libs SLVT]]]

# Flops map to DFFHQNx1 to x3, whose SDFH twins the scan swap puts in. Scan
# flops and clock gates come only from the scan step and the RTL's wrapper,
# and the kit's smallest cells stay out to ease congestion.
set dont_use {
    DFFHQx4_*  DFFLQ*  SDF*  ICG*  DHL*  DLL*
    *x1p*_ASAP7*  *xp*_ASAP7*
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

read_liberty -lib -overwrite $flop_lib {*}$all_logic_libs {*}$macro_libs

# ---------------------------------------------------------------- RTL
set rtl_files [list rtl/sue_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $rtl_files} {
        lappend rtl_files $file
    }
}

# Every array is a register file of its own clock groups, never a memory:
# the SRAMs are macros. The top level keeps its eight banks as black boxes.
set slang_args [list --top $block --ignore-assertions --no-implicit-memories]
if {$block eq "sue_engine"} {
    lappend slang_args --blackboxed-module sue_bank
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $block

# ---------------------------------------------------------------- generic synthesis
# Registers are kept apart: once flattened, the RTL's copies of one register
# for each column or lane would merge into one flop that drives the whole
# level, and the floorplan relies on the copies.
yosys proc
setattr -set keep 1 {t:$*dff*}
synth -top $block -flatten -noabc
opt -purge

# Registers take the names of the signals they drive, so that the netlist
# compares with the RTL register by register.
splitnets
yosys rename -wire t:*DFF*

# ---------------------------------------------------------------- flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# ---------------------------------------------------------------- logic
# ABC has no leakage model, and an SLVT cell has the area of its LVT twin, so
# it would take SLVT for any gain at all. Its copies of the SLVT libraries
# carry one and a half times the area, so that area recovery keeps LVT
# wherever the slack allows.
set abc_dir $out_dir/abc
file mkdir $abc_dir
set abc_libs {}
foreach lib [dict values [dict get $logic_libs LVT]] {
    lappend abc_libs -liberty $lib
}
foreach lib [dict values [dict get $logic_libs SLVT]] {
    set weighted $abc_dir/[file rootname [file rootname [file tail $lib]]]_weighted.lib
    if {![file exists $weighted] || [file mtime $weighted] < [file mtime $lib]} {
        set channel [open $lib rb]
        zlib push gunzip $channel
        set text [read $channel]
        close $channel
        set weighted_text {}
        set start 0
        foreach {whole value} [regexp -all -inline -indices {\n\s*area\s*:\s*([0-9.eE+-]+)} $text] {
            append weighted_text [string range $text $start [expr {[lindex $value 0] - 1}]]
            append weighted_text [format %.6f [expr {1.5 * [string range $text {*}$value]}]]
            set start [expr {[lindex $value 1] + 1}]
        }
        append weighted_text [string range $text $start end]
        set channel [open $weighted w]
        puts -nonewline $channel $weighted_text
        close $channel
    }
    lappend abc_libs -liberty $weighted
}

# Delay-oriented mapping: repeated restructuring and mapping, then buffering
# and gate sizing against the driver and load below.
set abc_script $abc_dir/abc.script
set restructure [lrepeat 4 "&st" "&syn2" "&if -g -K 6" "&synch2" "&nf"]
set channel [open $abc_script w]
puts $channel [join [list "&get -n" "&st" "&dch" "&nf" {*}$restructure "&put" "buffer -c" "topo" "stime -c" "upsize -c" "dnsize -c"] \n]
close $channel

set abc_constraints $abc_dir/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel

abc -script $abc_script {*}$abc_libs {*}$dont_use_args -constr $abc_constraints
opt_clean -purge

# ---------------------------------------------------------------- netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# ---------------------------------------------------------------- outputs
set stat_libs {}
foreach lib [list $flop_lib {*}$all_logic_libs {*}$macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -q -o $out_dir/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
