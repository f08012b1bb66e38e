# SRAM read registers at their pins (PRE_RESIZE_TCL)

# The SRAMs' clock-to-output leaves about 1 ns for the wire to a read register
# and its setup. Every register that a data output drives directly goes into
# one of the two rows next to the halo, with its D pin under the SRAM pin, and
# stays there (FIRM) while the other cells are legalized around it. The data
# outputs are closer than a scan flop is wide, so neighbours take turns
# between the two rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SRAM_HALO) halo_x halo_y
set halo [expr {round($halo_y * $dbu)}]
set core_left [[$block getCoreArea] xMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq "R0"}]

  # Read registers by pin position
  set registers {}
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
    lappend registers [list $x $register]
  }
  if {![llength $registers]} {
    continue
  }

  # The two rows beside the halo, nearest first
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$macro_box xMin] || [$box xMin] >= [$macro_box xMax]} {
      continue
    }
    if {$pins_down && [$box yMax] <= [$macro_box yMin] - $halo} {
      dict lappend rows [expr {[$macro_box yMin] - [$box yMax]}] $row
    } elseif {!$pins_down && [$box yMin] >= [$macro_box yMax] + $halo} {
      dict lappend rows [expr {[$box yMin] - [$macro_box yMax]}] $row
    }
  }
  set nearest [lrange [lsort -integer [dict keys $rows]] 0 1]

  # Alternate rows, D pin under the SRAM pin
  set wanted [dict create 0 {} 1 {}]
  set turn 0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry x register
    set data_pin [[[$register getMaster] findMTerm D] getBBox]
    set left [expr {$x - ([$data_pin xMin] + [$data_pin xMax]) / 2}]
    set left [expr {$core_left + round(double($left - $core_left) / $site_width) * $site_width}]
    dict lappend wanted $turn [list $left $x $register]
    set turn [expr {1 - $turn}]
  }

  # Within a row, push neighbours apart and keep them inside the row
  dict for {turn entries} $wanted {
    if {![llength $entries] || $turn >= [llength $nearest]} {
      continue
    }
    set placed {}
    set right -1
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry left x register
      foreach row [dict get $rows [lindex $nearest $turn]] {
        if {$x >= [[$row getBBox] xMin] && $x <= [[$row getBBox] xMax]} {
          break
        }
      }
      set left [expr {max($left, $right, [[$row getBBox] xMin])}]
      set right [expr {$left + [[$register getMaster] getWidth]}]
      lappend placed [list $left $register $row]
    }
    set limit [[[lindex $placed end 2] getBBox] xMax]
    foreach entry [lreverse $placed] {
      lassign $entry left register row
      set left [expr {min($left, $limit - [[$register getMaster] getWidth])}]
      set limit $left
      $register setOrient [$row getOrient]
      $register setLocation $left [[$row getBBox] yMin]
      $register setPlacementStatus FIRM
      incr moved
    }
  }
}
utl::info FLW 871 "$moved SRAM read registers placed at their pins."
