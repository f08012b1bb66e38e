# Spare cells (after global placement, ahead of the gate's room)

# A cluster holds the cells of a small change in metal alone: two scan flops
# with reset, one MUX2 per flop, gates for the logic between them, a buffer
# for a long wire or a port, and two antenna diodes for a new net that breaks
# the antenna rule. Clusters lie on a lattice of SPARE_PITCH over every
# standard-cell region, and more are added at each control unit until every
# part of it sees SPARE_NEAR_CLUSTERS within SPARE_REACH. Spares are placed on
# legal sites and fixed, so that the placer spreads the rest around them and
# no later stage moves them. Spare gates are also dont_touch, which keeps
# repair from sizing or removing them. The flops are left free of it, because
# the scan and clock stages connect them.
source $::env(FLOW_DIR)/cluster_procs.tcl

# The flow sources hooks inside a procedure, and these are shared with the
# procedures below.
global hard_boxes clusters cluster_width cluster_height row_height dbu reach core

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set boxes [macro_boxes]

# Cluster contents, by row of the cluster: name, master
set spare_rows {
  {flop0 sg13g2_sdfrbpq_1 mux0 sg13g2_mux2_1 nand0 sg13g2_nand2_1 nor0 sg13g2_nor2_1 inv0 sg13g2_inv_1
   and0 sg13g2_and2_1 diode0 sg13g2_antennanp}
  {flop1 sg13g2_sdfrbpq_1 mux1 sg13g2_mux2_1 nand1 sg13g2_nand2_1 nor1 sg13g2_nor2_1 inv1 sg13g2_inv_1
   or0 sg13g2_or2_1 diode1 sg13g2_antennanp}
  {xor0 sg13g2_xor2_1 ao0 sg13g2_a21o_1 buf0 sg13g2_buf_4}
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set cluster_width 0
foreach row $spare_rows {
  set width 0
  foreach {name master} $row {
    incr width [[$db findMaster $master] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $spare_rows] * $row_height}]

# Free spot for a cluster
# Its box, with a margin of a row, must keep clear of every macro's halo and
# every hard blockage, stay inside the core and leave SPARE_SPACING to the
# clusters already taken.
set hard_boxes $boxes
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage]
  }
}
set clusters {}
set index 0
proc cluster_centre {inst} {
  global cluster_width cluster_height
  lassign [$inst getLocation] x y
  return [list [expr {$x + $cluster_width / 2}] [expr {$y + $cluster_height / 2}]]
}

# Clusters already placed
# The stage runs once ahead of the spread and once after it, when the
# units' registers stand nearer where they will stay, and adds only what the
# first pass left short.
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_flop0$} [$inst getName] match number]} {
    lappend clusters [list {*}[cluster_centre $inst] placed]
    set index [expr {max($index, [scan $number %d] + 1)}]
  }
}
set placed_count [llength $clusters]
proc spot_is_free {x y} {
  global hard_boxes core clusters cluster_width cluster_height row_height dbu
  set left [expr {$x - $cluster_width / 2 - $row_height}]
  set right [expr {$x + $cluster_width / 2 + $row_height}]
  set bottom [expr {$y - $cluster_height / 2 - $row_height}]
  set top [expr {$y + $cluster_height / 2 + $row_height}]
  if {$left < [$core xMin] || $right > [$core xMax] || $bottom < [$core yMin] || $top > [$core yMax]} {
    return 0
  }
  foreach box $hard_boxes {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} {
      return 0
    }
  }
  set spacing [expr {$::env(SPARE_SPACING) * $dbu}]
  foreach cluster $clusters {
    lassign $cluster cluster_x cluster_y
    if {hypot($x - $cluster_x, $y - $cluster_y) < $spacing} {
      return 0
    }
  }
  return 1
}

# Lattice
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
for {set y [expr {[$core yMax] - $pitch / 2}]} {$y > [$core yMin]} {incr y -$pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[spot_is_free $x $y]} {
      lappend clusters [list $x $y lattice]
    }
  }
}

# A row along each slice channel
# A channel is about as tall as the pitch, so the lattice's rows may all
# miss it. Each gap between two macros stacked in x gets a row of its own
# along its middle.
foreach below $boxes {
  foreach above $boxes {
    lassign $below left bottom right top
    lassign $above above_left above_bottom above_right above_top
    set low [expr {max($left, $above_left)}]
    set high [expr {min($right, $above_right)}]
    if {$above_bottom <= $top || $low >= $high} {
      continue
    }
    set inside 0
    foreach other $boxes {
      lassign $other other_left other_bottom other_right other_top
      if {$other_bottom >= $top && $other_top <= $above_bottom && $other_left < $high && $other_right > $low} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    set y [expr {($top + $above_bottom) / 2}]
    for {set x [expr {$low + $pitch / 2}]} {$x < $high} {incr x $pitch} {
      if {[spot_is_free $x $y]} {
        lappend clusters [list $x $y lattice]
      }
    }
  }
}
set lattice_count [expr {[llength $clusters] - $placed_count}]

# Control units
# Each unit's registers are counted in bins of SPARE_BIN, since they keep
# their names through the flow and a change lands beside them. A bin that
# holds at least SPARE_BIN_SHARE percent of the unit's registers must see
# SPARE_NEAR_CLUSTERS within SPARE_REACH of its centre of cells, and gets
# new clusters as near that centre as there is room.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set bin [expr {round($::env(SPARE_BIN) * $dbu)}]
set offsets {}
foreach ring {0 1 2 3 4} {
  foreach dx {0 -1 1} {
    foreach dy {0 -1 1} {
      if {$ring == 0 && ($dx != 0 || $dy != 0)} {
        continue
      }
      lappend offsets [list [expr {$dx * $ring}] [expr {$dy * $ring}]]
    }
  }
}
proc clusters_within {x y} {
  global clusters reach
  set count 0
  foreach cluster $clusters {
    lassign $cluster cluster_x cluster_y
    if {hypot($x - $cluster_x, $y - $cluster_y) <= $reach} {
      incr count
    }
  }
  return $count
}

foreach unit $::env(SPARE_UNITS) {
  array unset bins
  set total 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $unit.* $name] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {[lsearch -exact [lmap bank $::env(SPARE_DATA_BANKS) {string match *.$bank* $name}] 1] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    lappend bins($key) [list $x $y]
    incr total
  }
  if {$total == 0} {
    utl::error FLW 961 "No registers of $unit found."
  }
  # A unit with no bin at the share is judged at its densest bin.
  set busy [lmap key [array names bins] {
    if {100 * [llength $bins($key)] < $::env(SPARE_BIN_SHARE) * $total} continue
    set key
  }]
  if {![llength $busy]} {
    set busy [lindex [lsort -decreasing -command {apply {{a b} {
      upvar bins bins
      expr {[llength $bins($a)] - [llength $bins($b)]}
    }}} [array names bins]] 0]
  }
  set added 0
  foreach key $busy {
    set centre_x [expr {round([tcl::mathop::+ {*}[lmap point $bins($key) {lindex $point 0}]] / double([llength $bins($key)]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}[lmap point $bins($key) {lindex $point 1}]] / double([llength $bins($key)]))}]
    set step [expr {$::env(SPARE_SPACING) * $dbu}]
    while {[clusters_within $centre_x $centre_y] < $::env(SPARE_NEAR_CLUSTERS)} {
      set found 0
      foreach offset $offsets {
        lassign $offset dx dy
        set x [expr {round($centre_x + $dx * $step)}]
        set y [expr {round($centre_y + $dy * $step)}]
        if {[spot_is_free $x $y]} {
          lappend clusters [list $x $y $unit]
          incr added
          set found 1
          break
        }
      }
      if {!$found} {
        utl::warn FLW 962 [format "No room for another spare cluster near %s at (%.1f, %.1f) um." \
          $unit [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
        break
      }
    }
  }
  utl::info FLW 963 "$unit: $total registers, $added spare clusters added."
}

# Nets the spares join
# Gate and data inputs are tied low and resets high through tie cells of the
# cluster, which the tie stage shares out with the design's. Scan inputs stay
# open, as the design's do, until the clock-tree stage stitches the chains. Flops take the
# root clock, so they are sinks of ungated leaves, and the scan enable of the
# design's flops. Outputs and diodes are left open.
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set scan_enable ""
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set scan_enable [$pin getNet]
    break
  }
}
if {$scan_enable eq ""} {
  utl::error FLW 964 "No scan enable net found."
}

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return [$row getOrient]
    }
  }
  utl::error FLW 965 "No row at y = $y."
}

set cells 0
set held {}
set added 0
foreach cluster $clusters {
  lassign $cluster centre_x centre_y origin
  if {$origin eq "placed"} {
    continue
  }
  set prefix [format "spare_%03d" $index]
  incr index
  incr added
  set low_pins {}
  set high_pins {}

  set x0 [expr {[$core xMin] + (($centre_x - $cluster_width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($centre_y - $cluster_height / 2 - [$core yMin]) / $row_height) * $row_height}]
  foreach row $spare_rows {
    set x $x0
    foreach {name master} $row {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
      $inst setOrient [row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
      incr cells
      if {$master eq "sg13g2_antennanp"} {
        lappend held $inst
        continue
      }
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        switch [[$pin getMTerm] getName] {
          CLK {$pin connect $clock_net}
          SCE {$pin connect $scan_enable}
          SCD {}
          RESET_B {lappend high_pins $pin}
          default {lappend low_pins $pin}
        }
      }
      if {$master ne "sg13g2_sdfrbpq_1"} {
        lappend held $inst
      }
    }
    set end_x $x
    set end_y $y
    incr y $row_height
  }

  # Ties of the cluster, up to TIE_FANOUT inputs each, at the end of its
  # last row. The repair would otherwise buffer a longer tie net.
  set x $end_x
  set tie 0
  foreach {master output pins} [list sg13g2_tielo L_LO $low_pins sg13g2_tiehi L_HI $high_pins] {
    for {set first 0} {$first < [llength $pins]} {incr first $::env(TIE_FANOUT)} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie$tie]
      set net [odb::dbNet_create $block ${prefix}_tie$tie]
      incr tie
      $inst setOrient [row_orient $end_y]
      $inst setLocation $x $end_y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      [$inst findITerm $output] connect $net
      foreach pin [lrange $pins $first [expr {$first + $::env(TIE_FANOUT) - 1}]] {
        $pin connect $net
      }
    }
  }
}

# Supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::info FLW 966 [format "%d spare clusters added (%d on the lattice), %d cells, %d clusters in all." \
  $added $lattice_count $cells $index]
