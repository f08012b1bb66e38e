# Clock-tree stage, in place of the flow's own

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/cluster_procs.tcl
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/scan_stitch.tcl

# SRAM clock pins off the tree
# They are hung on an earlier point of the finished tree, ahead of the
# registers (flow/sram_clock.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set ::sram_clock_pins {}
foreach pin [$clock_net getITerms] {
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins $pin
    $pin disconnect
  }
}

# Clock wire for the tree's estimates
# The platform's clock wire, 2.5 ohm and 0.145 fF per um, is that of the
# lower layers. Routed, the tree's long nets run higher: in the first
# routed trial a 337 um trunk segment extracted at 305 ohm and 25 fF, and
# the tree came out 0.25 ns faster at its mean than estimated, more on its
# repeated wires than on its pads and SRAM stages, so the SRAM leads fell
# to 0.38 to 0.65 ns. The tree is estimated with CLOCK_WIRE_RC instead,
# scaled to each corner as the signal wires are.
foreach corner $::env(CORNERS) {
  lassign $::env(CLOCK_WIRE_RC) resistance capacitance
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
}

# Tree
# Sizes and pads are chosen on the propagated clock.
source $::env(FLOW_DIR)/clock_tree.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_sizes.tcl
source $::env(FLOW_DIR)/clock_pads.tcl
orfs_write_db $::env(RESULTS_DIR)/4_0_clock_tree.odb

# Tree cells and their locations
proc tree_locations {} {
  set locations [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_* [$inst getName]] || [string match sram_clock_* [$inst getName]]} {
      dict set locations [$inst getName] [$inst getLocation]
    }
  }
  return $locations
}

# Tree cells that legalization moved further than CLOCK_MOVE_LIMIT (um)
proc report_tree_moves {before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set largest 0.0
  dict for {name location} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
    set largest [expr {max($largest, $distance)}]
    if {$distance > $::env(CLOCK_MOVE_LIMIT)} {
      utl::warn FLW 948 [format "Legalization moved tree cell %s by %.1f um." $name $distance]
      incr moved
    }
  }
  utl::info FLW 952 [format "Legalization moved %d tree cells further than %s um, at most %.1f um." \
    $moved $::env(CLOCK_MOVE_LIMIT) $largest]
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locations [tree_locations]
detailed_placement
report_tree_moves $locations
source $::env(FLOW_DIR)/sram_clock.tcl
set locations [tree_locations]
detailed_placement
report_tree_moves $locations

# Port budgets from the built tree
# The constraints count port delays from the registers' mean arrival, which
# exists only now.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_summary.tcl

# Setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
set locations [tree_locations]
detailed_placement
report_tree_moves $locations
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
