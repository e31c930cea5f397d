# ============================================================================
# flip_macro.tcl
# Bad input for the floorplan check: one macro turned
# ============================================================================

# Reads IN_DB, turns the first table macro to the wrong orientation, writes
# OUT_DB. The floorplan check must fail on the result.
read_db $::env(IN_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set turned [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    $inst setPlacementStatus PLACED
    $inst setOrient $turned
    puts "turned [$inst getName] to $turned"
    break
  }
}
write_db $::env(OUT_DB)
