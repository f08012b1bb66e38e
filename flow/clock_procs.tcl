# Clock procs of the tree stage and the routed repair

# Input pins on a clock net
proc clock_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Instance that drives a net, or "" for a port
proc clock_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# Centre of a group of pins, in database units
proc pin_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Mean clock arrival at the registers, and their pin count
proc register_clock_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [list [expr {$total / $count}] $count]
}

# Latest arrival at the clock pins behind an SRAM clock buffer
proc sram_arrival {buffer} {
  set arrival 0.0
  set net [get_nets -of_objects [get_pins [$buffer getName]/X]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
  }
  return $arrival
}
