# Reads hand-off constraints with only the netlist and the kit's views

foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_sdc $::env(HANDOFF_SDC)
check_setup -verbose
report_clock_properties
puts "HANDOFF SDC LOADED"
