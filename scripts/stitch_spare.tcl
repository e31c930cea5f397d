# ============================================================================
# stitch_spare.tcl
# Bad input for the floorplan check: a spare flop on a chain
# ============================================================================

# Reads IN_DB, puts the first spare flop into a chain ahead of a
# functional flop, writes OUT_DB. The floorplan check must fail on it.
read_db $::env(IN_DB)
set block [ord::get_db_block]

proc chain_driver {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT" && [string match SDFH* [[[$other getInst] getMaster] getName]]} {
      return $other
    }
  }
  return NULL
}

set spare NULL
set target NULL
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    if {$spare eq "NULL"} {
      set spare $inst
    }
  } elseif {$target eq "NULL" && [chain_driver [$inst findITerm SI]] ne "NULL"} {
    set target $inst
  }
}
if {$spare eq "NULL" || $target eq "NULL"} {
  error "no spare flop or no stitched flop in $::env(IN_DB)"
}

set previous [[$target findITerm SI] getNet]
set spare_out [odb::dbNet_create $block [$spare getName]_chain]
[[$spare findITerm SI] getNet] setDoNotTouch 0
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $previous
[$spare findITerm QN] connect $spare_out
[$target findITerm SI] disconnect
[$target findITerm SI] connect $spare_out
puts "stitched [$spare getName] ahead of [$target getName]"
write_db $::env(OUT_DB)
