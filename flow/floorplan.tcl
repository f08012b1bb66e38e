# Outline and slices (PRE_FLOORPLAN_TCL)

# Synthesized area
# We take out the ABC buffers first, so that the starting utilization counts
# the logic alone. The flow would remove them right after this hook anyway.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $master
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {![info exists macros]} {
  utl::error FLW 801 "No SRAM macro found in the netlist."
}

# Core outline
# Width and height are set numbers. They must still fall on the site grid.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    utl::error FLW 805 "Core size $size um is off the $step um grid."
  }
}

# Slices and the spaces they leave
set widest 0.0
set ramp_height 0.0
set reference_height 0.0
foreach master [lsort -unique $macros] {
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set widest [expr {max($widest, $width)}]
  if {[string match *_1P_* [$master getName]]} {
    set ramp_height $height
  } else {
    set reference_height $height
  }
}
set slice_height [expr {$ramp_height + $::env(SLICE_CHANNEL) + $reference_height}]
set north_band [expr {$core_height - 2 * $slice_height - $::env(SLICE_GAP)}]
set spine [expr {$core_width - 2 * $widest}]
if {$north_band <= 0 || $spine <= 0} {
  utl::error FLW 802 [format "Core %.1f x %.1f um cannot hold the four slices." $core_width $core_height]
}

# Die with its pin margin
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

utl::info FLW 803 [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%." \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
utl::info FLW 804 [format "North band %.1f um, spine %.1f um." $north_band $spine]

# The pin script, later in this stage, puts the west pins beside the band.
set ::env(NORTH_BAND) [format "%.2f" $north_band]
