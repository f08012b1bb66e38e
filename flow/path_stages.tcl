# Stages of the worst paths through given pins, with each net's pins and capacitance

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(STAGE_SPEF_SLOW)
read_spef -corner fast $::env(STAGE_SPEF_FAST)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins of each net on the path, and spare pins among them
proc net_line {net} {
  set db_net [sta::sta_to_db_net $net]
  set spares [llength [lmap iterm [$db_net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {set iterm} else continue}]]
  return [format "net %s: %d pins (%d of spares)" [get_full_name $net] [llength [$db_net getITerms]] $spares]
}

foreach through $::env(STAGE_THROUGH) {
  set pins [get_pins -quiet $through]
  if {![llength $pins]} {
    utl::error FLW 903 "No pin $through."
  }
  puts "=== worst setup path through $through"
  report_checks -path_delay max -corner slow -through $pins -fields {cap slew fanout} -digits 3 -format full_clock_expanded
  foreach end [find_timing_paths -path_delay max -corner slow -through $pins -group_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] eq "output"} {
        set net [get_nets -of_objects $pin]
        puts [net_line $net]
        report_net -corner slow -digits 3 [get_full_name $net]
      }
    }
  }
}
