# SRAM clocks ahead of the register tree (sourced from the POST_CTS_TCL hook)

# The SRAM clock pins were taken off the clock net before the tree was built.
# Each macro now gets a buffer beside its clock pins, fed from the ungated
# part of the tree, so that its slow-corner arrival is SRAM_CLOCK_LEAD ahead
# of the registers' mean arrival. This pays most of the macro inputs' hold
# and gives the read paths that time.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
lassign $::env(SRAM_HALO) halo_x halo_y

# Ungated tree, from the clock port through buffers only
set root [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set taps {}
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set sinks 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    incr sinks
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
  if {$net ne $root && $sinks < 8} {
    lappend taps [list $net $sinks]
  }
}

# Slow-corner arrival and place of each tap's driver
# clock_driver comes from clock_fanout.tcl and sram_arrival from
# clock_procs.tcl, both sourced before this file.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set candidates {}
set room [dict create]
foreach tap $taps {
  lassign $tap net sinks
  set driver [[clock_driver $net] findITerm X]
  lassign [$driver getAvgXY] found x y
  set arrival [get_property [get_pins "[[$driver getInst] getName]/X"] arrival_max_rise]
  lappend candidates [list $net $arrival $x $y]
  dict set room $net [expr {8 - $sinks}]
}

# Register mean at the slow corner
lassign [register_clock_mean] mean count
set target [expr {$mean - $lead}]
utl::info FLW 921 [format "Register clock mean %.3f ns at the slow corner over %d pins, SRAM target %.3f ns." \
  $mean $count $target]

# Clock pins by macro, and a buffer beside them
set groups [dict create]
foreach pin $::sram_clock_pins {
  dict lappend groups [[$pin getInst] getName] $pin
}
set buffers {}
set index 0
dict for {macro pins} $groups {
  lassign [pin_centre $pins] x y
  set box [[$block findInst $macro] getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - round($halo_y * $dbu) - [$buffer_master getHeight]}]
  } else {
    set y [expr {[$box yMax] + round($halo_y * $dbu)}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  lappend buffers [list $buffer $x $y]
  incr index
}

# Tap choice
# Each buffer hangs on the tap that a simple model (a fixed delay for the
# buffer and a delay per um of wire) puts two stages ahead of the target.
# Taps come in steps of about one tree buffer and the model is rough, so
# the arrivals are then measured and trimmed with delay stages in front of
# each buffer, until every macro is within SRAM_CLOCK_TOLERANCE. A macro
# that is late with no stage left moves to an earlier tap.
set fixed_delay 0.15
set delay_per_um 0.0004
set stage_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_STAGE)]
set stage_delay 0.1
proc hang {buffer x y wanted} {
  upvar candidates candidates room room dbu dbu fixed_delay fixed_delay delay_per_um delay_per_um
  set input [$buffer findITerm A]
  set old [$input getNet]
  set choice ""
  foreach candidate $candidates {
    lassign $candidate net arrival tap_x tap_y
    if {[dict get $room $net] < 1 || $net eq $old} {
      continue
    }
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set error [expr {abs($arrival + $fixed_delay + $distance * $delay_per_um - $wanted)}]
    if {$choice eq "" || $error < [lindex $choice 1]} {
      set choice [list $net $error]
    }
  }
  if {$old ne "NULL"} {
    $input disconnect
    dict incr room $old
  }
  $input connect [lindex $choice 0]
  dict incr room [lindex $choice 0] -1
}
set stages [dict create]
set wanted [dict create]
foreach entry $buffers {
  lassign $entry buffer x y
  dict set stages [$buffer getName] {}
  dict set wanted [$buffer getName] [expr {$target - 2 * $stage_delay}]
  hang $buffer $x $y [dict get $wanted [$buffer getName]]
}

set count 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set changes {}
  foreach entry $buffers {
    set miss [expr {[sram_arrival [lindex $entry 0]] - $target}]
    if {abs($miss) >= $::env(SRAM_CLOCK_TOLERANCE)} {
      lappend changes [list $entry $miss]
    }
  }
  if {![llength $changes]} {
    break
  }
  foreach change $changes {
    lassign $change entry miss
    lassign $entry buffer x y
    set name [$buffer getName]
    set steps [expr {round(-$miss / $stage_delay)}]
    set input [$buffer findITerm A]
    if {$steps < 0 && ![llength [dict get $stages $name]]} {
      dict set wanted $name [expr {[dict get $wanted $name] - $miss - $stage_delay}]
      hang $buffer $x $y [dict get $wanted $name]
      continue
    }
    for {set step 0} {$step < $steps} {incr step} {
      set stage [odb::dbInst_create $block $stage_master "sram_clock_stage_$count"]
      set net [odb::dbNet_create $block "sram_clock_stage_net_$count"]
      incr count
      $net setSigType CLOCK
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      [$stage findITerm A] connect [$input getNet]
      [$stage findITerm X] connect $net
      $input disconnect
      $input connect $net
      dict lappend stages $name $stage
    }
    for {set step 0} {$step > $steps && [llength [dict get $stages $name]]} {incr step -1} {
      set stage [lindex [dict get $stages $name] end]
      dict set stages $name [lrange [dict get $stages $name] 0 end-1]
      set net [$input getNet]
      $input disconnect
      $input connect [[$stage findITerm A] getNet]
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
    }
  }
}

estimate_parasitics -placement
set worst 0.0
foreach entry $buffers {
  set buffer [lindex $entry 0]
  set arrival [sram_arrival $buffer]
  set worst [expr {max($worst, abs($arrival - $target))}]
  set trim [llength [dict get $stages [$buffer getName]]]
  utl::info FLW 922 [format "%s: SRAM clock at %.3f ns, %.3f ns ahead of the mean, %d delay stages." \
    [$buffer getName] $arrival [expr {$mean - $arrival}] $trim]
}
if {$worst >= $::env(SRAM_CLOCK_TOLERANCE)} {
  utl::warn FLW 923 [format "SRAM clocks up to %.3f ns off their target." $worst]
}
