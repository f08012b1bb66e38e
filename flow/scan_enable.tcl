# Timing of a scan_en change at the block's pin, on a final layout, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)
read_spef -corner $corner $::env(STAGE_SPEF)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# scan_en against the clk edge at the pins
# The flow's constraints count port budgets from the mean register arrival.
# Here the change is timed from the edge at the clk pin itself, so that a
# tester can be set up from the figures, with the flow's five-cycle setup
# and launch-edge hold on scan_en kept. A negative hold slack is the time
# that scan_en must stay stable after the edge.
set enable [get_ports scan_en]
set_input_delay 0 -clock clk_core -max $enable
set_input_delay 0 -clock clk_core -min $enable
set cycles 5
set period [get_property [get_clocks clk_core] period]

# Enables
set endpoints [find_timing_paths -from $enable -path_delay max -group_path_count 100000 -endpoint_path_count 1]
if {![llength $endpoints]} {
  utl::error FLW 951 "scan_en reaches no timing endpoint."
}
set kinds [dict create]
foreach end $endpoints {
  dict incr kinds [get_property [get_property $end endpoint] lib_pin_name]
}
puts [format "scan_en endpoints: %d (%s)" [llength $endpoints] [join [lmap {pin count} $kinds {list $pin $count}] ", "]]
unset endpoints

# Settle time and hold margin
# Each search frees the paths of the one before, so a path's figures are read
# before the next search.
proc worst_path {enable delay} {
  set paths [find_timing_paths -from $enable -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    utl::error FLW 952 "No timed $delay path from scan_en."
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
lassign [worst_path $enable max] late_slack late_pin
lassign [worst_path $enable min] early_slack early_pin
puts [format "corner %s setup: worst slack %.3f ns at %s" $corner $late_slack $late_pin]
puts [format "corner %s settle before the edge that uses the new value: %.3f ns" $corner \
  [expr {$cycles * $period - $late_slack}]]
puts [format "corner %s hold: worst slack %.3f ns at %s" $corner $early_slack $early_pin]
puts [format "corner %s stable after the edge that uses the old value: %.3f ns" $corner [expr {-$early_slack}]]

report_checks -from $enable -path_delay max -format full_clock_expanded -digits 3
report_checks -from $enable -path_delay min -format full_clock_expanded -digits 3
