# Clock tree checks against the plan

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set lines {}

proc result {status check detail} {
  upvar lines lines failures failures
  lappend lines "$status $check: $detail"
  if {$status eq "FAIL"} {
    incr failures
  }
}

# Targets
# Port budgets count from the registers' mean arrival, so the port
# registers stay near it. The SRAM clocks lead the mean by 0.8 ns at the
# slow corner. Every leaf that the B stepping's flops may join (u_gate, the
# output stage's status and pass registers) keeps three sinks free.
set port_offset_limit 0.3
set sram_lead 0.8
set sram_lead_tolerance 0.15
set gate_leaf_sinks 5
set start_utilization 0.53
set utilization_tolerance 0.005

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
result NOTE parasitics $parasitics

# Register arrivals
# The slow figure is the late arrival at the slow corner, the fast one the
# early arrival at the fast corner.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}
if {![llength $registers]} {
  result FAIL registers "no register clock pin found"
}
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    lappend times [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $times
}
proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}
set register_times [arrivals $registers]
set means [list [mean [lmap time $register_times {lindex $time 0}]] [mean [lmap time $register_times {lindex $time 1}]]]
foreach corner {slow fast} index {0 1} {
  set values [lmap time $register_times {lindex $time $index}]
  result NOTE insertion [format "%s: %d registers, mean %.3f ns, %.3f to %.3f ns" $corner [llength $values] \
    [lindex $means $index] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Port registers
# Registers that an input port reaches or that reach an output port. The
# scan enable is left out: it reaches every flop and only selects the mode.
set inputs [get_ports -filter "direction == input"]
set inputs [lsearch -all -inline -not -exact [lmap port $inputs {get_name $port}] $::env(CLOCK_PORT)]
set inputs [lsearch -all -inline -not -exact $inputs scan_en]
set port_flops [dict create]
foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] {
  dict set port_flops [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
  dict set port_flops [get_full_name $cell] 1
}
set port_pins {}
foreach pin $registers {
  if {[dict exists $port_flops [get_full_name [get_cells -of_objects $pin]]]} {
    lappend port_pins $pin
  }
}
if {![llength $port_pins]} {
  result FAIL port_registers "no register on a port path"
}
set port_times [arrivals $port_pins]
foreach corner {slow fast} index {0 1} {
  set values [lmap time $port_times {lindex $time $index}]
  set low [expr {[tcl::mathfunc::min {*}$values] - [lindex $means $index]}]
  set high [expr {[tcl::mathfunc::max {*}$values] - [lindex $means $index]}]
  set status [expr {max(-$low, $high) <= $port_offset_limit ? "PASS" : "FAIL"}]
  result $status port_registers [format "%s: %d registers from %+.3f to %+.3f ns of the mean, skew %.3f ns, limit %.2f ns" \
    $corner [llength $values] $low $high [expr {$high - $low}] $port_offset_limit]
}

# SRAM clock pins
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK && name !~ *BIST*"]
if {![llength $sram_pins]} {
  result FAIL sram_clock "no SRAM clock pin found"
}
foreach pin $sram_pins time [arrivals $sram_pins] {
  lassign $time slow fast
  set lead [expr {[lindex $means 0] - $slow}]
  set status [expr {abs($lead - $sram_lead) <= $sram_lead_tolerance ? "PASS" : "FAIL"}]
  result $status sram_clock [format "%s: %.3f ns ahead of the mean at the slow corner (%.2f +- %.2f), %.3f ns at the fast corner" \
    [get_full_name $pin] $lead $sram_lead $sram_lead_tolerance [expr {[lindex $means 1] - $fast}]]
}

# Spare fanout on the leaves of the B stepping
set leaves [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  set name [$inst getName]
  if {([string match u_gate.* $name] || [string match u_output.status_q* $name] || [string match u_output.pass_q* $name])
      && [string match sg13g2_sdf* [[$inst getMaster] getName]] && [$clock getNet] ne "NULL"} {
    dict set leaves [$clock getNet] 1
  }
}
set spare 0
set fullest 0
foreach net [dict keys $leaves] {
  set sinks 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr sinks
    }
  }
  set fullest [expr {max($fullest, $sinks)}]
  incr spare [expr {8 - $sinks}]
}
set status [expr {[dict size $leaves] && $fullest <= $gate_leaf_sinks ? "PASS" : "FAIL"}]
result $status gate_leaves [format "%d clock leaves reach u_gate and output status or pass registers, at most %d sinks each (limit %d), %d free sinks in all" \
  [dict size $leaves] $fullest $gate_leaf_sinks $spare]

# Starting utilization
# Synthesized cells without ABC's buffers, which leave before the floorplan,
# plus the macros, over the core.
set synth [odb::dbDatabase_create]
odb::read_db $synth $::env(CLOCK_SYNTH_DB)
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$synth getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set start [expr {($cell_area + $macro_area) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
set status [expr {abs($start - $start_utilization) <= $utilization_tolerance ? "PASS" : "FAIL"}]
result $status utilization [format "start %.1f%% (cells %.0f um2, macros %.0f um2), target %.0f%%" \
  [expr {100 * $start}] $cell_area $macro_area [expr {100 * $start_utilization}]]

set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines "\n"]
puts $report "clock report: $failures failed"
close $report
puts [join $lines "\n"]
if {$failures} {
  utl::error FLW 951 "$failures clock checks failed."
}
puts "Clock checks passed."
