# SRAM read registers at their pins (PRE_RESIZE_TCL)

# The SRAMs' clock-to-output leaves about 1 ns for the wire to a read register
# and its setup. We move every register that a data output drives directly
# next to its pin, just outside the halo, before repair sees the wires.
# Detailed placement then legalizes them into the nearest rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SRAM_HALO) halo_x halo_y
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![string match {[AB]_DOUT*} [[$output getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend sinks $sink
      }
    }
    if {[llength $sinks] != 1 || [[[lindex $sinks 0] getMTerm] getName] ne "D"} {
      continue
    }
    set register [[lindex $sinks 0] getInst]
    if {![string match sg13g2_*df* [[$register getMaster] getName]]} {
      continue
    }
    lassign [$output getAvgXY] found x y
    set master [$register getMaster]
    if {$pins_down} {
      set y [expr {$y - round($halo_y * $dbu) - [$master getHeight]}]
    } else {
      set y [expr {$y + round($halo_y * $dbu)}]
    }
    $register setLocation [expr {$x - [$master getWidth] / 2}] $y
    incr moved
  }
}
utl::info FLW 871 "$moved SRAM read registers moved to their pins."
