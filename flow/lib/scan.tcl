# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching on odb
# ============================================================================

# OpenROAD's scan_replace fails on ASAP7 and odb's swapMaster refuses a
# master with more pins, so each flop is rebuilt on its SDFH twin here. The
# twins have QN only, so every stage of a chain inverts.

# ---------------------------------------------------------------- names
proc scan_plain_name {object} {
    string map {\\ {}} [$object getName]
}

# A first synchronizer stage must stay a plain flop that feeds its second
# stage alone, so it is never swapped. The wrappers name it stage1; the
# reset synchronizers' stages have no scan twin and are left out anyway.
proc scan_first_stages {block} {
    set first {}
    foreach inst [$block getInsts] {
        if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
        if {![regexp {(^|[./])stage1(\$.*)?$} [scan_plain_name $inst]]} continue
        set loads [scan_loads [[$inst findITerm QN] getNet]]
        set alone [expr {[llength $loads] == 1}]
        if {$alone} {
            set pin [lindex $loads 0]
            set alone [expr {[[$pin getMTerm] getName] eq "D" && [string match *DF* [[[$pin getInst] getMaster] getName]]}]
        }
        if {!$alone} {
            puts "scan: warning: [scan_plain_name $inst] is named as a first stage but does not feed one flop alone"
        }
        lappend first $inst
    }
    return $first
}

# The input pins that a net reaches, through buffers and inverters.
proc scan_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach pin [$net getITerms] {
        if {[$pin getIoType] ne "INPUT" || [[$pin getMTerm] getSigType] ne "SIGNAL"} continue
        set master [[$pin getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            foreach other [[$pin getInst] getITerms] {
                if {[$other getIoType] eq "OUTPUT"} {
                    lappend loads {*}[scan_loads [$other getNet]]
                }
            }
        } else {
            lappend loads $pin
        }
    }
    return $loads
}

# ---------------------------------------------------------------- geometry
proc scan_center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_point {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    if {[$port getFirstPinPlacementStatus] ne "NONE"} {
        return [scan_center $port]
    }
    # An unplaced pin is taken at the middle of the west edge.
    set die [$block getDieArea]
    list [$die xMin] [expr {([$die yMin] + [$die yMax]) / 2}]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ---------------------------------------------------------------- connections
proc scan_output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[scan_plain_name $inst]_scan_qn"]
        $pin connect $net
    }
    return $net
}

proc scan_port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        $port connect $net
    }
    return $net
}

# Moves an output port onto the chain's last net. The tie cell that held
# the port low in the RTL goes once nothing else uses it. A net that stays
# in use, such as a bank's scan output that now feeds a top segment, is
# renamed: under the port's name it would be written to the netlist as a
# second driver of the port.
proc scan_drive_port {block name net} {
    set port [$block findBTerm $name]
    set old [$port getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $port disconnect
        if {![scan_drop_if_idle $old] && [scan_plain_name $old] eq $name} {
            $old rename "[string map {\[ _ \] {}} $name]_chain"
        }
    }
    $port connect $net
}

# Removes a net that only drivers are left on, and returns 1 if it did.
proc scan_drop_if_idle {net} {
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
            lappend drivers $pin
        } else {
            return 0
        }
    }
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach pin $drivers {
        set inst [$pin getInst]
        $pin disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} {
            set used 0
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
            }
        }
    }
    odb::dbNet_destroy $net
    return 1
}

# ---------------------------------------------------------------- clocks
# The port that clocks a register, traced back through clock gates and
# single-input cells; empty if the trace meets anything else.
proc scan_clock_port {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other getIoType] eq "INPUT" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                lappend inputs $other
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set pin [$inst findITerm CLK]
        } elseif {[llength $inputs] == 1} {
            set pin [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

# ---------------------------------------------------------------- swap
proc scan_swap_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_port_net $block scan_en]

    set kept [scan_first_stages $block]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
        if {$inst in $kept} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "scan: no SDFHx${drive}_ASAP7_75t_$vt among the libraries"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set orient   [$inst getOrient]
        set status   [$inst getPlacementStatus]
        set region   [$inst getRegion]
        set group    [$inst getGroup]

        set scan [odb::dbInst_create $block $twin "${name}_scan"]
        odb::dbInst_destroy $inst
        $scan rename $name
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
        if {$region ne "NULL"} {
            $region addInst $scan
        }
        if {$group ne "NULL"} {
            $group addInst $scan
        }

        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        # Until the chains are stitched, each flop shifts into itself.
        [$scan findITerm SI] connect [scan_output_net $block $scan]
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH, [llength $kept] first synchronizer stages kept plain"
    return $swapped
}

# ---------------------------------------------------------------- ordering
# Nearest-neighbour walk from a point through every flop of one chain.
proc scan_walk {start flops} {
    set left {}
    foreach inst $flops {
        lappend left [list $inst {*}[scan_center $inst]]
    }
    set here $start
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        lassign $here x y
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set entry [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order [lindex $entry 0]
        set here [lrange $entry 1 2]
    }
    return $order
}

# Flops that share a clock net are walked together, and the walk moves on
# to the nearest group only when one is finished. After the tree, gated and
# free branches arrive tens of ps apart, and every step of a chain from one
# branch to another needs hold buffers in shift.
proc scan_walk_by_clock {start flops} {
    set groups [dict create]
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        set key [expr {$net eq "NULL" ? "" : [$net getName]}]
        dict lappend groups $key $inst
    }
    set here $start
    set order {}
    while {[dict size $groups]} {
        set best ""
        set best_distance Inf
        dict for {key members} $groups {
            foreach inst $members {
                set distance [scan_distance $here [scan_center $inst]]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $key
                }
            }
        }
        set walked [scan_walk $here [dict get $groups $best]]
        dict unset groups $best
        lappend order {*}$walked
        set here [scan_center [lindex $walked end]]
    }
    return $order
}

# Gives each flop to one of the anchors, nearest pairs first, with each
# anchor taking no more than its capacity.
proc scan_assign {flops anchors capacities} {
    set pairs {}
    foreach inst $flops {
        set point [scan_center $inst]
        set index 0
        foreach anchor $anchors {
            lappend pairs [list [scan_distance $point $anchor] $index $inst]
            incr index
        }
    }
    set groups [lrepeat [llength $anchors] {}]
    set taken [dict create]
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance index inst
        if {[dict exists $taken $inst]} continue
        if {[llength [lindex $groups $index]] >= [lindex $capacities $index]} continue
        lset groups $index [concat [lindex $groups $index] [list $inst]]
        dict set taken $inst 1
    }
    return $groups
}

proc scan_link {block order} {
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order [expr {$index - 1}]]
        set pin [[lindex $order $index] findITerm SI]
        $pin disconnect
        $pin connect [scan_output_net $block $previous]
    }
}

proc scan_first_input {block order net} {
    set pin [[lindex $order 0] findITerm SI]
    $pin disconnect
    $pin connect $net
}

# Chain k's share of the flops, so that share plus offset k comes out even.
proc scan_shares {total count offsets} {
    set whole [expr {$total + [tcl::mathop::+ {*}$offsets]}]
    set shares {}
    set given 0
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {($whole * ($index + 1)) / $count - ($whole * $index) / $count - [lindex $offsets $index]}]
        lappend shares [expr {max($share, 0)}]
        incr given [lindex $shares end]
    }
    # Rounding can leave a flop or two over: the first chains take them.
    for {set index 0} {$given < $total} {incr index} {
        lset shares [expr {$index % $count}] [expr {[lindex $shares [expr {$index % $count}]] + 1}]
        incr given
    }
    return $shares
}

# ---------------------------------------------------------------- stitching
proc scan_stitch_chains {level {report ""}} {
    set block [ord::get_db_block]
    if {$report eq ""} {
        set report build/$level/scan_chains.txt
    }

    # Spare flops stay out of every chain.
    set flops {}
    set spares 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} {
            incr spares
            continue
        }
        lappend flops $inst
    }
    puts "scan: $spares spare flops left out of the chains"
    if {![llength $flops]} {
        error "scan: no scan flops to stitch (run scan_swap_flops first)"
    }

    set lines {}
    switch $level {
        sue_bank {
            set lines [scan_stitch_bank $block $flops]
        }
        sue_engine {
            set lines [scan_stitch_engine $block $flops [file join [file dirname [file dirname $report]] sue_bank scan_chains.txt]]
        }
        default {
            error "scan: unknown level $level"
        }
    }

    file mkdir [file dirname $report]
    set channel [open $report w]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
    foreach line $lines {
        lassign [regexp -all -inline {\S+} $line] name count
        puts "scan: $name $count flops"
    }
}

# Two chains, one for each half of the bank along its pin edge, each walked
# from its own scan_in pin.
proc scan_stitch_bank {block flops} {
    set entries [list [scan_port_point $block {scan_in[0]}] [scan_port_point $block {scan_in[1]}]]
    set apart [list [expr {abs([lindex $entries 0 0] - [lindex $entries 1 0])}] [expr {abs([lindex $entries 0 1] - [lindex $entries 1 1])}]]
    if {[lindex $apart 0] == 0 && [lindex $apart 1] == 0} {
        set die [$block getDieArea]
        set along [expr {[$die dx] >= [$die dy] ? 0 : 1}]
    } else {
        set along [expr {[lindex $apart 0] >= [lindex $apart 1] ? 0 : 1}]
    }
    set lower [expr {[lindex $entries 0 $along] <= [lindex $entries 1 $along] ? 0 : 1}]

    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [scan_center $inst] $along] $inst]
    }
    set sorted {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set half [expr {([llength $sorted] + 1) / 2}]
    set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    if {$lower == 1} {
        set halves [lreverse $halves]
    }

    set lines {}
    for {set chain 0} {$chain < 2} {incr chain} {
        set order [scan_walk_by_clock [lindex $entries $chain] [lindex $halves $chain]]
        scan_first_input $block $order [scan_port_net $block "scan_in\[$chain\]"]
        scan_link $block $order
        scan_drive_port $block "scan_out\[$chain\]" [scan_output_net $block [lindex $order end]]
        lappend lines [join [list chain$chain [llength $order] {*}[lmap inst $order {scan_plain_name $inst}]]]
    }
    return $lines
}

# Chains 0 to 15: port scan_in[k] into bank k/2's scan_in[k mod 2], as in
# the RTL, then from that bank's scan_out a top segment out to scan_out[k].
# The banks' scan inputs so keep their RTL connection. Chain 16: the
# reg_clk domain.
proc scan_stitch_engine {block flops bank_report} {
    if {![file exists $bank_report]} {
        error "scan: $bank_report is missing; the bank's chains are needed to list and balance the top's"
    }
    set bank_chains {}
    set channel [open $bank_report]
    foreach line [split [read $channel] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] >= 2} {
            lappend bank_chains [lrange $words 2 end]
        }
    }
    close $channel
    if {[llength $bank_chains] != 2} {
        error "scan: $bank_report lists [llength $bank_chains] chains, not 2"
    }

    set core {}
    set register {}
    foreach inst $flops {
        switch [scan_clock_port [$inst findITerm CLK]] {
            clk     { lappend core $inst }
            reg_clk { lappend register $inst }
            default { error "scan: [scan_plain_name $inst] is clocked by neither clk nor reg_clk" }
        }
    }

    set anchors {}
    set offsets {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set bank [$block findInst "u_bank[expr {$chain / 2}]"]
        if {$bank eq "NULL"} {
            error "scan: no instance u_bank[expr {$chain / 2}]"
        }
        lappend anchors [scan_center [$bank findITerm "scan_out\[[expr {$chain % 2}]\]"]]
        lappend offsets [llength [lindex $bank_chains [expr {$chain % 2}]]]
    }
    set groups [scan_assign $core $anchors [scan_shares [llength $core] 16 $offsets]]

    set lines {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set bank_name "u_bank[expr {$chain / 2}]"
        set bank [$block findInst $bank_name]
        set bank_in [$bank findITerm "scan_in\[[expr {$chain % 2}]\]"]
        if {[$bank_in getNet] ne [scan_port_net $block "scan_in\[$chain\]"]} {
            error "scan: $bank_name/scan_in\[[expr {$chain % 2}]\] is not on port scan_in\[$chain\] as the RTL has it"
        }
        set bank_out [[$bank findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
        if {$bank_out eq "NULL"} {
            error "scan: $bank_name/scan_out\[[expr {$chain % 2}]\] drives nothing"
        }
        set names {}
        foreach name [lindex $bank_chains [expr {$chain % 2}]] {
            lappend names $bank_name/$name
        }
        set segment [lindex $groups $chain]
        if {[llength $segment]} {
            set order [scan_walk_by_clock [lindex $anchors $chain] $segment]
            scan_first_input $block $order $bank_out
            scan_link $block $order
            scan_drive_port $block "scan_out\[$chain\]" [scan_output_net $block [lindex $order end]]
            lappend names {*}[lmap inst $order {scan_plain_name $inst}]
        } else {
            scan_drive_port $block "scan_out\[$chain\]" $bank_out
        }
        lappend lines [join [list chain$chain [llength $names] {*}$names]]
    }

    if {![llength $register]} {
        error "scan: no reg_clk flops for chain 16"
    }
    set order [scan_walk_by_clock [scan_port_point $block {scan_in[16]}] $register]
    scan_first_input $block $order [scan_port_net $block {scan_in[16]}]
    scan_link $block $order
    scan_drive_port $block {scan_out[16]} [scan_output_net $block [lindex $order end]]
    lappend lines [join [list chain16 [llength $order] {*}[lmap inst $order {scan_plain_name $inst}]]]
    return $lines
}
