# Repair of the routed database
# Slew, capacitance, setup and hold are repaired on extracted parasitics, and
# only the nets of new, resized or moved cells are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Routed parasitics
# They come from the finishing stage's SPEF: extraction in this session would
# drop the router's patches and leave wires that detailed routing rejects.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# Placement before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repairs
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations 300
repair_timing -hold -hold_margin 0.03
detailed_placement

# Wires of the touched nets
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 871 "[dict size $touched] nets routed again."
global_route -end_incremental

# Detailed route and fill
set route_args [list -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT_DB)
