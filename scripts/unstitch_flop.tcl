# ============================================================================
# unstitch_flop.tcl
# Bad input for the floorplan check: a functional flop off its chain
# ============================================================================

# Reads IN_DB, takes one functional flop out of its chain, the next flop
# shifting from the one before it, and writes OUT_DB. The floorplan check
# must fail on it.
read_db $::env(IN_DB)
set block [ord::get_db_block]

proc scan_next {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[[$other getMTerm] getName] eq "SI" && [string match SDFH* [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return NULL
}

set flop NULL
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set next [scan_next $inst]
  if {$next ne "NULL" && [scan_next $next] ne "NULL"} {
    set flop $next
    break
  }
}
if {$flop eq "NULL"} {
  error "no flop with a chained neighbour on each side in $::env(IN_DB)"
}

set previous [[$flop findITerm SI] getNet]
set next [scan_next $flop]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $previous
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$flop findITerm QN] getNet]
puts "took [$flop getName] out of its chain"
write_db $::env(OUT_DB)
