# ============================================================================
# cut_supply.tcl
# Bad input for the floorplan check: supply pins left open
# ============================================================================

# Reads IN_DB and writes OUT_DB with two open supplies: a logic cell's VDD
# pin is taken off its net and out of the connection rules, and the grid's
# vias onto the first macro's VDD pins are removed. The floorplan check
# must fail on each.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set vdd   [$block findNet VDD]

# Logic cell off its net and its rule
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VDD]
  if {[[$inst getMaster] getType] eq "CORE" && $iterm ne "NULL" && [$iterm getNet] eq $vdd &&
      [regexp {^[A-Za-z0-9_]+$} [$inst getName]]} {
    $iterm disconnect
    set cell [$inst getName]
    break
  }
}
foreach rule [$block getGlobalConnects] {
  if {[$rule getNet] eq $vdd} {
    set region       [$rule getRegion]
    set inst_pattern [$rule getInstPattern]
    set pin_pattern  [$rule getPinPattern]
    odb::dbGlobalConnect_destroy $rule
    odb::dbGlobalConnect_create $vdd $region "^(?!$cell\$)(?:$inst_pattern)" $pin_pattern
  }
}
puts "took $cell/VDD off its net and out of the connection rules"

# Macro off the grid
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
set pin_layers {}
foreach mpin [[[$macro getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend pin_layers [[$box getTechLayer] getName]
  }
}
set outline [$macro getBBox]
set removed 0
foreach swire [$vdd getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia]} {
      continue
    }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
      set via [$sbox getBlockVia]
    }
    if {[[$via getBottomLayer] getName] ni $pin_layers} {
      continue
    }
    if {[$sbox xMin] >= [$outline xMin] && [$sbox xMax] <= [$outline xMax] &&
        [$sbox yMin] >= [$outline yMin] && [$sbox yMax] <= [$outline yMax]} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "removed $removed vias onto the VDD pins of [$macro getName]"
write_db $::env(OUT_DB)
