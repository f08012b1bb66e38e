# Room for the B stepping (POST_GLOBAL_PLACE_TCL)

# The reference freeze change adds about 40 cells to u_gate in a routed
# database. Once global placement has shown where u_gate sits, we cap the
# density over it with a partial blockage and spread once more from the
# placed state, so that free rows stay among the gate's own cells. A fence
# would fix the place beforehand, but the global placer counts the channels'
# partial blockages into every fence and diverges (GPL-0305).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_area 0.0
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match u_gate.* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set gate_area [expr {$gate_area + $size}]
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + $size * ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set sum_y [expr {$sum_y + $size * ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr count
}
if {$count == 0} {
  utl::error FLW 831 "No u_gate cells found."
}

# The room is a square at the gate's centre of area, kept inside the core.
set side [expr {sqrt($gate_area / $::env(GATE_DENSITY))}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set left [expr {min(max($sum_x / $gate_area - $side / 2, $core_left), $core_right - $side)}]
set bottom [expr {min(max($sum_y / $gate_area - $side / 2, $core_bottom), $core_top - $side)}]
set blockage [create_blockage -max_density $::env(GATE_ROOM_DENSITY) \
  -region [list $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]]]
$blockage setSoft
utl::info FLW 832 [format "u_gate: %d cells, %.0f um2, room %.1f um square at (%.1f, %.1f)." \
  $count $gate_area $side $left $bottom]

# Incremental placement only places new cells, so we run the Nesterov phase
# again from the current positions (18 s here).
set spread_args [list -skip_initial_place -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend spread_args -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend spread_args -timing_driven
}
global_placement {*}$spread_args
