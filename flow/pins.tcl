# Block pins from the pin-order file (IO_CONSTRAINTS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Pin order
set handle [open $::env(PIN_ORDER_FILE)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge name
  lappend order($edge) $name
}
close $handle

# Every port exactly once
# A one-bit bus (s_axis_tuser[0]) stands in the netlist as a plain port.
set listed {}
foreach edge [array names order] {
  foreach name $order($edge) {
    if {[$block findBTerm $name] eq "NULL"} {
      regsub {\[0\]$} $name {} name
    }
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 821 "Pin $name of the pin-order file is no port of the block."
    }
    if {[dict exists $listed $name]} {
      utl::error FLW 822 "Pin $name stands twice in the pin-order file."
    }
    dict set listed $name $edge
    lappend ports($edge) $name
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    utl::error FLW 823 "Port [$bterm getName] is missing from the pin-order file."
  }
}

# North edge
# The streams spread evenly over the whole edge, channel 0 at the west end.
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]
set pitch [expr {($right - $left) / [llength $ports(north)]}]
set x [expr {$left + $pitch / 2}]
foreach name $ports(north) {
  place_pin -pin_name $name -layer Metal4 -location [list $x $top] -pin_size {0.2 1.0} \
    -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# West edge
# Clock, reset and scan enter beside the north band, above the slices.
set band_bottom [expr {double([$core yMax]) / $dbu - $::env(NORTH_BAND)}]
set band_top [expr {double([$core yMax]) / $dbu}]
set pitch [expr {($band_top - $band_bottom) / [llength $ports(west)]}]
set y [expr {$band_top - $pitch / 2}]
foreach name $ports(west) {
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.2} \
    -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
