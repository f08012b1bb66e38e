# Shared tie cells (PRE_DETAIL_PLACE_TCL)

# The flow gives every constant input a tie cell of its own, and each flop
# without a reset ties its RESET_B high, so about one cell in five is a tie.
# Once placed, the inputs tied to each constant are clustered by location,
# never across a macro, in groups of up to TIE_FANOUT, and each group gets
# one tie cell at its centre, which detailed placement then legalizes. Spare
# gates are dont_touch, which odb enforces on every connection, so the flag
# is lifted while the ties are regrouped.
source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/cluster_procs.tcl

set block [ord::get_db_block]
set boxes [macro_boxes]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

# Tie cells by their master: one signal output and no signal input
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $masters [$master getName]]} {
    continue
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    } else {
      incr inputs
    }
  }
  if {$inputs == 0 && $outputs == 1} {
    dict set masters [$master getName] $master
  }
}

# Inputs on each kind of tie
# A tie that drives a block pin keeps its own cell.
set before 0
set after 0
dict for {name master} $masters {
  set pins {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    incr before
    set output [lindex [lmap pin [$inst getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      incr after
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lassign [$pin getAvgXY] found x y
        lappend pins [list $x $y $pin]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set index 0
  foreach group [cluster_by_region $boxes $pins $::env(TIE_FANOUT)] {
    set tie [odb::dbInst_create $block $master "tie_${name}_$index"]
    set net [odb::dbNet_create $block "tie_${name}_net_$index"]
    incr index
    set output [lindex [lmap pin [$tie getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}] 0]
    $output connect $net
    foreach pin $group {
      $pin connect $net
    }
    lassign [pin_centre $group] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
  incr after $index
}
utl::info FLW 881 "$before tie cells replaced by $after shared ones."
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
