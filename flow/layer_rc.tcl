# Wire RC by corner (LAYER_PARASITICS_FILE)

# Sign-off extracts nominal RC and reads the slow corner with 12% more wire
# capacitance and the fast corner with 12% less, resistance unchanged. The
# flow's estimates use the platform's nominal figures for every corner unless
# we scale them here, which left placement, tree and global-route repair
# short at both corners and the routed repair to make up the difference.
set WIRE_CAP_SCALE {slow 1.12 fast 0.88}

source $::env(PLATFORM_DIR)/setRC.tcl

# Nominal figures from the platform's file
set nominal_layers {}
set nominal_wires {}
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
    lappend nominal_layers $layer $res $cap
  } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
    lappend nominal_wires $kind $res $cap
  }
}
close $handle
if {[llength $nominal_layers] != 15 || [llength $nominal_wires] != 6} {
  utl::error FLW 830 "Expected five layers and two wire kinds in the platform's RC file."
}

foreach corner $::env(CORNERS) {
  if {![dict exists $WIRE_CAP_SCALE $corner]} {
    utl::error FLW 832 "No wire capacitance scale for corner $corner."
  }
  set scale [dict get $WIRE_CAP_SCALE $corner]
  foreach {layer res cap} $nominal_layers {
    set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
  }
  foreach {kind res cap} $nominal_wires {
    set_wire_rc -corner $corner -$kind -resistance $res -capacitance [expr {$cap * $scale}]
  }
}
utl::info FLW 831 "Wire capacitance scaled by corner: $WIRE_CAP_SCALE."
