# Timing, SRAM input hold and size after a back-end stage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Parasitics
# A routed stage is extracted and read for each corner, since one read_spef
# left the fast corner's hold a few ps off. Earlier stages use placement
# estimates.
if {[string match 5_* $stage] || [string match 6_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/$stage.spef

  # Sign-off's corners: the nominal extraction with its capacitance scaled
  foreach corner {slow fast} scale {1.12 0.88} {
    set scaled $reports/${stage}_$corner.spef
    exec sed "1,20s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $reports/$stage.spef > $scaled
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF" $scaled}]} {
      utl::error FLW 833 "No capacitance unit line in $stage.spef."
    }
    read_spef -corner $corner $scaled
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Constraints with port budgets from the tree's mean arrival
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set summary [open $reports/${stage}_summary.txt w]
puts $summary "$stage, $parasitics parasitics"
puts $summary ""
puts $summary [format "%-6s %-5s %10s %12s" corner check "WNS (ns)" "TNS (ns)"]
foreach corner {slow fast} {
  foreach check {max min} name {setup hold} {
    set worst [expr {[sta::worst_slack_scene $corner $check] * 1e9}]
    set total [expr {[sta::total_negative_slack_scene_cmd $corner $check] * 1e9}]
    puts $summary [format "%-6s %-5s %10.3f %12.3f" $corner $name $worst $total]
    report_checks -path_delay $check -scenes $corner -group_path_count 20 \
      -fields {slew capacitance fanout} > $reports/${stage}_${name}_$corner.rpt
  }
}

# Hold at the SRAM inputs
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set sram_inputs [get_pins -of_objects $macros -filter "direction == input && name !~ *CLK"]
puts $summary ""
puts $summary [format "%-6s %12s %12s %10s" corner "SRAM inputs" "worst hold" "failing"]
foreach corner {slow fast} {
  set file $reports/${stage}_sram_input_hold_$corner.rpt
  report_checks -path_delay min -scenes $corner -to $sram_inputs -format end \
    -group_path_count [llength $sram_inputs] -endpoint_path_count 1 > $file
  set worst ""
  set timed 0
  set failing 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\S+/\S+ \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> slack]} {
      incr timed
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr failing
      }
    }
  }
  close $handle
  puts $summary [format "%-6s %12d %12s %10d" $corner $timed $worst $failing]
}

# Cells and area, without fill
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr fill
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary ""
puts $summary [format "standard cells %d (%.0f um2), fill cells %d, utilization %.1f%%" \
  $cells $cell_area $fill [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $reports/${stage}_summary.txt]
