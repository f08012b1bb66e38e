# SRAM slices (MACRO_PLACEMENT_TCL)

# Each channel is a slice: its ramp buffer (1P) on top with the pins down (R0),
# a channel of rows, and its reference (2P) below with the pins up (MX).
# Channels 0 and 1 form the west column, 3 and 2 the east one, with the lower
# slices on the south edge and every macro flush with its outer edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Macros by master and channel
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> channel]} {
    utl::error FLW 811 "No channel index in macro [$inst getName]."
  }
  if {[string match *_1P_* [$master getName]]} {
    set kind ramp
  } elseif {[string match *_2P_* [$master getName]]} {
    set kind reference
  } else {
    utl::error FLW 812 "Unexpected macro master [$master getName]."
  }
  if {[info exists slice($kind,$channel)]} {
    utl::error FLW 813 "Two $kind macros for channel $channel."
  }
  set slice($kind,$channel) $inst
}
if {[array size slice] != 8} {
  utl::error FLW 814 "Expected eight SRAM macros, found [array size slice]."
}

# Slice stack
set ramp_height [expr {double([[$slice(ramp,0) getMaster] getHeight]) / $dbu}]
set reference_height [expr {double([[$slice(reference,0) getMaster] getHeight]) / $dbu}]
set slice_height [expr {$reference_height + $::env(SLICE_CHANNEL) + $ramp_height}]
set slice_bottom(lower) $core_bottom
set slice_bottom(upper) [expr {$core_bottom + $slice_height + $::env(SLICE_GAP)}]

foreach {channel column row} {0 west upper 1 west lower 2 east lower 3 east upper} {
  foreach kind {reference ramp} orientation {MX R0} {
    set inst $slice($kind,$channel)
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    if {$column eq "west"} {
      set x $core_left
    } else {
      set x [expr {$core_right - $width}]
    }
    set y $slice_bottom($row)
    if {$kind eq "ramp"} {
      set y [expr {$y + $reference_height + $::env(SLICE_CHANNEL)}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}
