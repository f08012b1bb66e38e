# Delay pads on early branches (sourced by the clock-tree stage)

# From the port down, the children of each tree net are compared by the
# latest register clock below them at the slow corner against the latest
# register of the unpadded tree. A child that ends earlier by half a pad's
# delay or more gets the nearest whole number of delay pads in front of it,
# in front of a buffer or a gate, never of a register. A pad is the smallest
# buffer, which on one light input has about the delay of a leaf-size buffer
# at four fifths of its area. Only a pad in front of a buffer larger than the
# leaf size is of the leaf size, to keep that buffer's input slew. The SRAM clocks, which run ahead on purpose, are left out.
# Pads on a net above shift every branch below alike, so each level is
# measured again before the next. Measuring against one target for the
# whole tree, not against the siblings, keeps the small misses that each
# level leaves from adding up down the tree. The target stays fixed, or a
# pad that overshoots would raise it for every level below. A pad's input
# is lighter than most of the inputs it stands in front of, so its net and
# the siblings on it speed up. Up to two more passes from the port pad what
# that left early.
proc pin_name {pin} {
  return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

proc latest_below {pin} {
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  if {[string match sram_clock_* [$inst getName]]} {
    return -1.0
  } elseif {[string match sg13g2_buf_* $master]} {
    set net [[$inst findITerm X] getNet]
  } elseif {[string match sg13g2_slgcp_* $master]} {
    set net [[$inst findITerm GCLK] getNet]
  } else {
    return [get_property [get_pins [pin_name $pin]] arrival_max_rise]
  }
  set latest -1.0
  foreach sink [clock_sinks $net] {
    set latest [expr {max($latest, [latest_below $sink])}]
  }
  return $latest
}

proc child_net {pin} {
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  if {[string match sram_clock_* [$inst getName]]} {
    return ""
  } elseif {[string match sg13g2_buf_* $master]} {
    return [[$inst findITerm X] getNet]
  } elseif {[string match sg13g2_slgcp_* $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return ""
}

set pad_delay $::env(CLOCK_PAD_DELAY)
set pads 0
set root [[$block findBTerm $::env(CLOCK_PORT)] getNet]
estimate_parasitics -placement
set target [latest_below [lindex [clock_sinks $root] 0]]
utl::info FLW 950 [format "Latest register clock before the pads %.3f ns at the slow corner." $target]
for {set pass 1} {$pass <= 3} {incr pass} {
  set added 0
  set level [list $root]
  while {[llength $level]} {
    estimate_parasitics -placement
    set next {}
    foreach net $level {
      set children [clock_sinks $net]
      set latest {}
      foreach pin $children {
        lappend latest [latest_below $pin]
      }
      foreach pin $children time $latest {
        set count 0
        if {$time >= 0 && [child_net $pin] ne ""} {
          set count [expr {int(($target - $time) / $pad_delay + 0.5)}]
        }
        set load $pin
        set master $::env(CLOCK_PAD_BUFFER)
        if {[input_capacitance [[[$pin getInst] getMaster] getName]] > $leaf_capacitance} {
          set master $::env(CLOCK_LEAF_BUFFER)
        }
        for {set index 0} {$index < $count} {incr index} {
          set load [add_clock_buffer [list $load] pad [lrange [$load getAvgXY] 1 2] $master]
          set master $::env(CLOCK_PAD_BUFFER)
          incr added
        }
        if {$count} {
          $load connect $net
        }
        set below [child_net $pin]
        if {$below ne ""} {
          lappend next $below
        }
      }
    }
    set level $next
  }
  incr pads $added
  if {!$added} {
    break
  }
}
utl::info FLW 949 "$pads delay pads on early branches."
