# SRAM clocks ahead of the register tree (sourced by the clock-tree stage)

# The SRAM clock pins were taken off the clock net before the tree was
# built, and each macro's buffer beside its clock pins joined the ungated
# tree CLOCK_SRAM_HEIGHT levels above the registers (flow/clock_tree.tcl),
# which puts it a little more than SRAM_CLOCK_LEAD ahead of the registers'
# mean at the slow corner. The lead pays most of the macro inputs' hold and
# gives the read paths that time. Here each macro's arrival is measured and
# trimmed with delay stages in front of its buffer until it is within
# SRAM_CLOCK_TOLERANCE of the lead.
set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)
set stage_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_STAGE)]
set stage_delay 0.1

estimate_parasitics -placement
lassign [register_clock_mean] mean count
set target [expr {$mean - $lead}]
utl::info FLW 921 [format "Register clock mean %.3f ns at the slow corner over %d pins, SRAM target %.3f ns." \
  $mean $count $target]

set buffers [lmap inst [$block getInsts] {
  if {[string match sram_clock_buffer_* [$inst getName]]} {set inst} else continue
}]
set count 0
set stages [dict create]
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach buffer $buffers {
    set miss [expr {[sram_arrival $buffer] - $target}]
    set steps [expr {round(-$miss / $stage_delay)}]
    if {abs($miss) < $::env(SRAM_CLOCK_TOLERANCE) || $steps == 0} {
      continue
    }
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] x y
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
      dict lappend stages [$buffer getName] $stage
    }
    for {set step 0} {$step > $steps && [dict exists $stages [$buffer getName]]
        && [llength [dict get $stages [$buffer getName]]]} {incr step -1} {
      set stage [lindex [dict get $stages [$buffer getName]] end]
      dict set stages [$buffer getName] [lrange [dict get $stages [$buffer getName]] 0 end-1]
      set net [$input getNet]
      $input disconnect
      $input connect [[$stage findITerm A] getNet]
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
    }
    incr changed
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

set worst 0.0
foreach buffer $buffers {
  set arrival [sram_arrival $buffer]
  set worst [expr {max($worst, abs($arrival - $target))}]
  set trim [expr {[dict exists $stages [$buffer getName]] ? [llength [dict get $stages [$buffer getName]]] : 0}]
  utl::info FLW 922 [format "%s: SRAM clock at %.3f ns, %.3f ns ahead of the mean, %d delay stages." \
    [$buffer getName] $arrival [expr {$mean - $arrival}] $trim]
}
if {$worst >= $::env(SRAM_CLOCK_TOLERANCE)} {
  utl::warn FLW 923 [format "SRAM clocks up to %.3f ns off their target." $worst]
}
