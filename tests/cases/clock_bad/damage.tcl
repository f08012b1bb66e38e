# Damaged copies of the clock tree and the synthesized netlist, which the clock report must reject

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

proc sinks {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend pins $pin
    }
  }
  return $pins
}

# One SRAM clocked from a register leaf, after the mean
foreach inst [$block getInsts] {
  if {[string match u_output.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
set input [[$block findInst sram_clock_buffer_0] findITerm A]
$input disconnect
$input connect $leaf

# One u_gate leaf filled to the fanout limit
foreach inst [$block getInsts] {
  if {[string match u_gate.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set gate_leaf [[$inst findITerm CLK] getNet]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match u_sorter.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]
      && [llength [sinks $gate_leaf]] < 8} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $gate_leaf
  }
}

# The register behind s_axis_tready clocked through ten more buffers
# The port is driven through the reset mask, so the register is found by name.
set driver NULL
foreach inst [$block getInsts] {
  if {[string match {u_input.ready_q*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set driver $inst
  }
}
if {$driver eq "NULL"} {
  error "damage.tcl: no register u_input.ready_q"
}
set clock [$driver findITerm CLK]
set net [$clock getNet]
$clock disconnect
set master [[ord::get_db] findMaster sg13g2_buf_1]
lassign [$clock getAvgXY] found x y
for {set index 0} {$index < 10} {incr index} {
  set buffer [odb::dbInst_create $block $master "damage_delay_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "damage_delay_net_$index"]
  [$buffer findITerm X] connect $net
}
$clock connect $net
write_db $::env(BAD_DB)

# The synthesized netlist without one macro
set synth [odb::dbDatabase_create]
odb::read_db $synth $::env(CLOCK_SYNTH_DB)
foreach inst [[[$synth getChip] getBlock] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    break
  }
}
odb::write_db $synth $::env(BAD_SYNTH_DB)
