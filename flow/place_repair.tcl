# Setup repair after detailed placement (POST_DETAIL_PLACE_TCL)

# The detailed placement step reads the platform's nominal RC again.
source $::env(LAYER_PARASITICS_FILE)

# We repair setup only. Hold waits for the clock tree, which clocks the SRAMs
# about 0.8 ns early and so moves every hold figure at their pins.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp \
  -max_iterations $::env(PLACE_REPAIR_ITERATIONS)

# Rebuffer chains
# Repair strings long single-fanout chains of rebuffer cells on side paths and
# then fails on them. We take out every chain of three or more and size the
# gates instead, which took TNS from -1826 to -157 ns on one run.
proc single_sink {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 1 && [llength [$net getBTerms]] == 0} {
    return [lindex $sinks 0]
  }
  return ""
}
proc is_rebuffer {inst} {
  return [expr {[string match rebuffer* [$inst getName]]
    && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
set chained [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_rebuffer $inst]} {
    continue
  }
  set chain [list $inst]
  while {1} {
    set sink [single_sink [[[lindex $chain end] findITerm X] getNet]]
    if {$sink eq "" || ![is_rebuffer [$sink getInst]]} {
      break
    }
    lappend chain [$sink getInst]
  }
  if {[llength $chain] >= 3} {
    foreach buffer $chain {
      dict set chained [$buffer getName] 1
    }
  }
}
# remove_buffers without names strips every buffer, the clock tree's too.
if {[dict size $chained] > 0} {
  remove_buffers {*}[dict keys $chained]
}
utl::info FLW 862 "[dict size $chained] chained rebuffer cells removed."
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -sequence "sizeup,swap"

detailed_placement
optimize_mirroring
utl::info FLW 861 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
