# Clock fanout (sourced from the POST_CTS_TCL hook)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set clock_buffer [[ord::get_db] findMaster $::env(CLOCK_GATE_BUFFER)]
set ::clock_splits 0

proc clock_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [expr {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# Pins sorted along the wider side of their spread, for a split in halves
proc sorted_pins {pins} {
  set points {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend points [list $x $y $pin]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  return [lmap point [lsort -integer -index $wide $points] {lindex $point 2}]
}

# A copy of the buffer on the same input net, which takes over the given sinks
proc clone_clock_buffer {buffer moved} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$buffer getMaster] "clock_split_$::clock_splits"]
  set net [odb::dbNet_create $block "clock_split_net_$::clock_splits"]
  $net setSigType CLOCK
  incr ::clock_splits
  set sum_x 0
  set sum_y 0
  foreach pin $moved {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $pin disconnect
    $pin connect $net
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm X] connect $net
  return $copy
}

# Clock gate outputs
# The tree builder puts a gated tree's first buffer at the centre of its
# sinks, which can be hundreds of um from the gate. sg13g2_slgcp_1 is too
# weak for that wire once it is routed around the macros (0.2 pF and 1.2 ns
# of slew at global route), so a tree buffer beside the gate drives it.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  lassign [$output getAvgXY] found x y
  set far 0
  foreach pin [clock_sinks $net] {
    lassign [$pin getAvgXY] found sink_x sink_y
    set far [expr {max($far, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  if {$far <= $::env(CLOCK_GATE_REACH) * $dbu} {
    continue
  }
  set buffer [odb::dbInst_create $block $clock_buffer "clock_gate_buffer_$gate_buffers"]
  set gated [odb::dbNet_create $block "clock_gate_net_$gate_buffers"]
  $gated setSigType CLOCK
  incr gate_buffers
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $output disconnect
  $output connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $net
}
utl::info FLW 934 "$gate_buffers clock gates drive their trees through a buffer beside them."

# Clock nets, from the port through buffers and clock gates
set tree_nets {}
set queue [list [[$block findBTerm $::env(CLOCK_PORT)] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  lappend tree_nets $net
  foreach pin [clock_sinks $net] {
    set inst [$pin getInst]
    if {[is_clock_buffer $inst]} {
      lappend queue [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm GCLK] getNet]
    }
  }
}

# Leaf buffers away from their registers
# The tree builder can leave a leaf buffer on the far side of a macro from
# its registers (lane 3's pairing registers were fed across the 1P macro,
# and their routed clock wires read 379 ps of slew at typ). Such a buffer
# moves to the centre of its sinks, so that one wire from its parent
# crosses instead of one for each register. detailed_placement legalizes it.
set moved_leaves 0
foreach net $tree_nets {
  set driver [clock_driver $net]
  if {![is_clock_buffer $driver]} {
    continue
  }
  set sinks [clock_sinks $net]
  set sum_x 0
  set sum_y 0
  set leaf 1
  foreach pin $sinks {
    if {![string match sg13g2_sdf* [[[$pin getInst] getMaster] getName]]} {
      set leaf 0
    }
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  if {!$leaf || ![llength $sinks]} {
    continue
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  lassign [$driver getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) > $::env(CLOCK_LEAF_REACH) * $dbu} {
    $driver setLocation $centre_x $centre_y
    incr moved_leaves
  }
}
utl::info FLW 935 "$moved_leaves clock leaf buffers moved to the centre of their registers."

# Overloaded tree buffers
# The tree builder can give the first buffer of a gated tree up to 16
# branches. Each such buffer is copied until every copy drives 8 at most.
set overloaded {}
foreach net $tree_nets {
  set driver [clock_driver $net]
  if {[is_clock_buffer $driver] && [llength [clock_sinks $net]] > $fanout_limit} {
    lappend overloaded $driver
  }
}
foreach buffer $overloaded {
  set sinks [sorted_pins [clock_sinks [[$buffer findITerm X] getNet]]]
  set parts [expr {([llength $sinks] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $sinks] + $parts - 1) / $parts}]
  for {set part 1} {$part < $parts} {incr part} {
    clone_clock_buffer $buffer [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }
}
utl::info FLW 931 "[llength $overloaded] clock buffers over the fanout limit split into $::clock_splits copies."

# Spare fanout on the u_gate leaves
# The B stepping adds about a dozen flops to u_gate, on existing leaves. A
# leaf that clocks a u_gate register keeps at most GATE_LEAF_SINKS sinks, so
# it has room under the limit. A fuller leaf is split when its parent has
# room, or else hands its sink nearest to another leaf of the same gated
# clock over to that leaf.
proc clock_source {net} {
  while {[is_clock_buffer [set driver [clock_driver $net]]]} {
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set leaves [dict create]
set gate_leaves [dict create]
foreach net $tree_nets {
  foreach pin [clock_sinks $net] {
    set inst [$pin getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict set leaves $net 1
      if {[string match u_gate.* [$inst getName]]} {
        dict set gate_leaves $net 1
      }
    }
  }
}
set by_source [dict create]
foreach net [dict keys $leaves] {
  if {[is_clock_buffer [clock_driver $net]]} {
    dict lappend by_source [clock_source $net] $net
  }
}

set limit $::env(GATE_LEAF_SINKS)
set moved 0
set unresolved 0
foreach net [dict keys $gate_leaves] {
  set driver [clock_driver $net]
  if {![is_clock_buffer $driver]} {
    continue
  }
  set sinks [clock_sinks $net]
  if {[llength $sinks] <= $limit} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  if {[llength [clock_sinks $parent]] < $fanout_limit} {
    set sinks [sorted_pins $sinks]
    clone_clock_buffer $driver [lrange $sinks [expr {[llength $sinks] / 2}] end]
    continue
  }
  while {[llength $sinks] > $limit} {
    set best ""
    foreach other [dict get $by_source [clock_source $net]] {
      set room [expr {[dict exists $gate_leaves $other] ? $limit : $fanout_limit}]
      if {$other eq $net || [llength [clock_sinks $other]] >= $room} {
        continue
      }
      lassign [[[clock_driver $other] findITerm X] getAvgXY] found other_x other_y
      foreach pin $sinks {
        lassign [$pin getAvgXY] found x y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $pin $other]
        }
      }
    }
    if {$best eq ""} {
      incr unresolved
      break
    }
    lassign $best distance pin other
    $pin disconnect
    $pin connect $other
    incr moved
    set sinks [clock_sinks $net]
  }
}
if {$unresolved} {
  utl::warn FLW 933 "$unresolved u_gate clock leaves keep more than $limit sinks."
}
utl::info FLW 932 "[dict size $gate_leaves] u_gate clock leaves, $moved sinks moved to other leaves, $::clock_splits copies in all."
