# Placed timing, constraints and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACE_DB)
set reports $::env(PLACE_REPORTS)
file mkdir $reports
set failures {}

# Constraints as written
# We read our own SDC rather than the flow's copy, and record every object
# query that matches nothing.
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [original_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
if {[catch {source $::env(SDC_FILE)} message]} {
  lappend failures "constraints do not load: $message"
}
foreach query $queries {
  rename $query {}
  rename original_$query $query
}
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints
# Until the chains are stitched, the scan flops' scan inputs are open and
# have no timing. Those are counted apart, and every other endpoint must be
# constrained.
set open_inputs 0
if {![env_var_exists_and_non_empty SCAN_STITCH_TCL]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
check_setup -verbose -unconstrained_endpoints > $reports/check_setup.rpt
set waiting 0
set handle [open $reports/check_setup.rpt]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  if {[string match */SCD $endpoint] && $waiting < $open_inputs} {
    incr waiting
  } else {
    lappend failures "unconstrained endpoint: $endpoint"
  }
}
close $handle
if {$waiting != $open_inputs} {
  lappend failures "$open_inputs open scan inputs, but $waiting of them reported"
}

# Supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]} {
    lappend failures "supply $net not connected: $message"
  }
}

# Legal placement
if {[catch {check_placement -verbose -report_file_name $reports/placement.json} message]} {
  lappend failures "illegal placement: $message"
}

# Setup and hold by corner
set summary [open $reports/timing_summary.txt w]
puts $summary [format "%-6s %-5s %10s %12s" corner check "WNS (ns)" "TNS (ns)"]
foreach corner {slow fast} {
  foreach check {max min} name {setup hold} {
    if {$corner eq "fast" && $check eq "max"} {
      continue
    }
    set worst [expr {[sta::worst_slack_scene $corner $check] * 1e9}]
    set total [expr {[sta::total_negative_slack_scene_cmd $corner $check] * 1e9}]
    puts $summary [format "%-6s %-5s %10.3f %12.3f" $corner $name $worst $total]
    report_checks -path_delay $check -scenes $corner -group_path_count 20 \
      -fields {slew capacitance fanout} > $reports/${name}_$corner.rpt
  }
}

# Hold at the SRAM inputs
# Each macro data, address and control input, worst hold slack by corner.
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set sram_inputs [get_pins -of_objects $macros -filter "direction == input && name !~ *CLK"]
puts $summary ""
puts $summary [format "%-6s %12s %12s %10s" corner "SRAM inputs" "worst hold" "failing"]
foreach corner {slow fast} {
  set file $reports/sram_input_hold_$corner.rpt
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
puts $summary ""
puts $summary "scan inputs waiting for stitching: $waiting"
close $summary
puts [exec cat $reports/timing_summary.txt]

set handle [open $reports/failures.txt w]
foreach failure $failures {
  puts $handle "FAIL $failure"
}
close $handle
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 851 "[llength $failures] placement checks failed."
}
puts "Placement checks passed."
