# Clock arrival by branch at the slow corner (sourced by the clock-tree stage)

# Each branch is a clock gate's, or the ungated registers'. Its depth counts
# the buffers between the gate, or the port's first buffer, and a register.
set branches [dict create]
set leaves [dict create]
set all {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend all $arrival
  set inst [sta::sta_to_db_inst $cell]
  set leaf [[$inst findITerm CLK] getNet]
  set driver [clock_driver $leaf]
  set stages 0
  while {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set driver [clock_driver [[$driver findITerm A] getNet]]
    incr stages
  }
  set branch [expr {$driver eq "" ? "ungated" : [$driver getName]}]
  dict lappend branches $branch [list $arrival $stages]
  dict set leaves $branch $leaf 1
}
set mean [expr {[tcl::mathop::+ 0.0 {*}$all] / [llength $all]}]
utl::info FLW 945 [format "Register clock at the slow corner: mean %.3f ns, %.3f to %.3f ns over %d registers." \
  $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all]]
dict for {branch entries} $branches {
  set arrivals [lmap entry $entries {lindex $entry 0}]
  set depths [lmap entry $entries {lindex $entry 1}]
  set branch_mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
  utl::info FLW 946 [format "%-48s %4d registers, %3d leaves, depth %d to %d, %+.3f ns from the mean, %.3f to %.3f ns" \
    $branch [llength $arrivals] [dict size [dict get $leaves $branch]] [tcl::mathfunc::min {*}$depths] \
    [tcl::mathfunc::max {*}$depths] [expr {$branch_mean - $mean}] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
}
