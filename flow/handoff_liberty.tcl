# Liberty view of the block at one corner

foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_db $::env(HANDOFF_DB)

# A macro without its own view would drop out of the block's arcs unnoticed.
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[[[ord::get_db] findMaster $master] isBlock] && [get_lib_cells -quiet $master] eq ""} {
    utl::error FLW 890 "No Liberty view of macro $master."
  }
}
read_spef $::env(HANDOFF_SPEF)

# Constraints without a driver on the clock port
# write_timing_model counts the clock port's driving cell into every arc,
# and the SoC's own tree drives that pin, so the driving cell that the
# constraints give every input is kept off the clocks' source ports.
rename ::set_driving_cell ::set_driving_cell_all
proc ::set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  if {[llength $ports]} {
    set_driving_cell_all {*}[lrange $args 0 end-1] $ports
  }
}
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_VIEW_SDC)

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUT)
