# Damaged copy of the placed design, which the floorplan check must reject

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Reference macro of channel 0 turned pins down
foreach inst [$block getInsts] {
  if {[string match *_2P_* [[$inst getMaster] getName]] && [regexp {\\?\[0\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# First two north pins swapped
proc pin_centre {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set first [pin_centre {s_axis_tdata[0]}]
set second [pin_centre {m_axis_tdata[0]}]
place_pin -pin_name {s_axis_tdata[0]} -layer Metal4 -location $second -pin_size {0.2 1.0} -force_to_die_boundary
place_pin -pin_name {m_axis_tdata[0]} -layer Metal4 -location $first -pin_size {0.2 1.0} -force_to_die_boundary

# A west pin on the south edge
place_pin -pin_name {scan_out[7]} -layer Metal2 -location {100 0} -pin_size {0.2 1.0} -force_to_die_boundary

# A cell inside a ramp buffer's halo, and a read register far from its pin
foreach inst [$block getInsts] {
  if {[string match *_1P_* [[$inst getMaster] getName]]} {
    set ramp $inst
    break
  }
}
set pin_edge [[$ramp getBBox] yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    $inst setLocation [expr {[[$ramp getBBox] xMin] + 100 * $dbu}] [expr {$pin_edge - 8 * $dbu}]
    break
  }
}
foreach output [$ramp getITerms] {
  if {[string match A_DOUT* [[$output getMTerm] getName]] && [$output getNet] ne "NULL"} {
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isInputSignal]} {
        set register [$sink getInst]
        $register setPlacementStatus PLACED
        $register setLocation [expr {[[$register getBBox] xMin] + 200 * $dbu}] [[$register getBBox] yMin]
        break
      }
    }
    break
  }
}

# A supply strap on the SoC's layer
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer TopMetal2] \
  [$die xMin] [expr {100 * $dbu}] [$die xMax] [expr {104 * $dbu}] STRIPE

write_db $::env(BAD_DB)
