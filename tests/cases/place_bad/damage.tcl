# Damaged copy of the placed design, which the placement check must reject

read_db $::env(RESULTS_DIR)/3_place.odb

# One inverter half a row off its row, away from both rails
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] + [[$inst getMaster] getHeight] / 2}]
    break
  }
}

# One flop cut from the clock
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_output.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}

write_db $::env(BAD_DB)
