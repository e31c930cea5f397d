# ------------------------------------------------------------------
# net_names.tcl
# Nets renamed where they share a name with an instance
# ------------------------------------------------------------------

# Verilog gives a module's nets and instances one name space, so a
# netlist in which a net and an instance share a name does not read in
# Verilator (the scan, BIST and power checks) nor in a strict reader.
# The database allows it. The tree step of commit 7612aef
# (flow/sue_engine/cts.tcl) named each split buffer and its output net
# alike (clksplit_N), and the final netlist of the first build with it
# failed to compile in the scan, BIST and power checks. This step renames
# every such net to NAME_net (with a number added if that is taken too)
# before the final stage writes the netlist, DEF and SPEF; it changes no
# wire, pin or cell. It fails if a clash is left.

source [file join [file dirname [info script]] .. .. lib common.tcl]
source [file join flow $block_name setup.tcl]
reset_metrics

read_db [file join $build_dir 5_eco.odb]
set block [ord::get_db_block]

proc clashing_nets {block} {
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes $net
    }
  }
  return $clashes
}

set renamed 0
foreach net [clashing_nets $block] {
  set old [$net getName]
  set new ${old}_net
  set suffix 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    incr suffix
    set new ${old}_net$suffix
  }
  $net rename $new
  puts "NETNAME $old -> $new"
  incr renamed
}
write_metric nets_renamed $renamed

set left [llength [clashing_nets $block]]
if {$left} {
  error "$left nets still share a name with an instance"
}
save_stage 5_eco.odb
