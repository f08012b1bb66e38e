# Clock tree from its sinks (sourced by the clock-tree stage)

# The tree is built one clock-gate branch at a time, from the registers up.
# Leaves hold up to CLOCK_LEAF_SINKS registers of one gated clock, clustered
# by location and never across a macro, and every level above drives up to
# CLOCK_BRANCHES buffers. A gate drives one buffer beside it, so that its
# weak output sees a short wire. A gated branch is as many stages deep as
# its bank needs, and its gate hangs that many levels higher in the ungated
# tree, so that every register is the same number of stages from the port.
# Buffers are sized afterwards from the kit's list for the slew at their
# loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [macro_boxes]
set core [$block getCoreArea]

# Buffers of the kit
# Every sg13g2 buffer with at least the leaf buffer's input capacitance, in
# order of drive. Smaller ones are too slow for a leaf (doc/plan.rst).
proc input_capacitance {cell} {
  return [get_property [lindex [get_lib_pins -of_objects [lindex [get_lib_cells */$cell] 0] -filter "direction == input"] 0] capacitance]
}
set leaf_capacitance [input_capacitance $::env(CLOCK_LEAF_BUFFER)]
set clock_buffers {}
foreach name [lsort -unique [lmap cell [get_lib_cells */sg13g2_buf_*] {get_name $cell}]] {
  set capacitance [input_capacitance $name]
  if {$capacitance >= $leaf_capacitance} {
    lappend clock_buffers [list $capacitance $name]
  }
}
set clock_buffers [lmap entry [lsort -real -index 0 $clock_buffers] {lindex $entry 1}]
utl::info FLW 940 "Clock buffers by drive: [join $clock_buffers {, }]."

# Placement away from the macros
# A buffer whose cluster centre falls on a macro or its halo goes to the
# nearest edge of that box inside the core. From there it takes the nearest
# bin of the same region that still has room for a tree cell. In the trial
# that first grouped the channels at their mouths, a level-2 buffer was put
# at a halo edge among the pin-row read registers, found no free site
# there, and legalization moved it 306 um across a macro into the next
# channel.
set site [[lindex [$block getRows] 0] getSite]
set bin_width [expr {24 * [$site getWidth]}]
set bin_height [expr {3 * [$site getHeight]}]
set cell_room [expr {$::env(CLOCK_CELL_ROOM) * $dbu * $dbu}]
array set room {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set j [expr {([$box yMin] - [$core yMin]) / $bin_height}]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x $next} {
    set i [expr {($x - [$core xMin]) / $bin_width}]
    set next [expr {min([$box xMax], [$core xMin] + ($i + 1) * $bin_width)}]
    set area [expr {($next - $x) * [$box dy]}]
    if {[info exists room($i,$j)]} {
      set room($i,$j) [expr {$room($i,$j) + $area}]
    } else {
      set room($i,$j) $area
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {($x - [$core xMin]) / $bin_width}],[expr {($y - [$core yMin]) / $bin_height}]"
  if {[info exists room($key)]} {
    set room($key) [expr {$room($key) - [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
set reach $::env(CLOCK_ROOM_REACH)
set bin_offsets {}
for {set di -$reach} {$di <= $reach} {incr di} {
  for {set dj -$reach} {$dj <= $reach} {incr dj} {
    lappend bin_offsets [list [expr {abs($di) + abs($dj)}] $di $dj]
  }
}
set bin_offsets [lsort -integer -index 0 $bin_offsets]

proc inside_box {x y} {
  foreach box $::boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return $box
    }
  }
  return ""
}

proc free_location {x y} {
  global core bin_width bin_height room cell_room
  for {set step 0} {$step < 4} {incr step} {
    set inside [inside_box $x $y]
    if {$inside eq ""} {
      break
    }
    lassign $inside left bottom right top
    set best ""
    foreach {edge_x edge_y} [list $left $y $right $y $x $bottom $x $top] {
      if {$edge_x < [$core xMin] || $edge_x > [$core xMax] || $edge_y < [$core yMin] || $edge_y > [$core yMax]} {
        continue
      }
      set distance [expr {abs($edge_x - $x) + abs($edge_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $edge_x $edge_y]
      }
    }
    lassign $best distance x y
  }
  set region [region_of $::boxes $x $y]
  set i0 [expr {($x - [$core xMin]) / $bin_width}]
  set j0 [expr {($y - [$core yMin]) / $bin_height}]
  foreach offset $::bin_offsets {
    lassign $offset distance di dj
    set key "[expr {$i0 + $di}],[expr {$j0 + $dj}]"
    if {![info exists room($key)] || $room($key) < $cell_room} {
      continue
    }
    set left [expr {[$core xMin] + ($i0 + $di) * $bin_width}]
    set bottom [expr {[$core yMin] + ($j0 + $dj) * $bin_height}]
    set bin_x [expr {min(max($x, $left + $bin_width / 4), $left + 3 * $bin_width / 4)}]
    set bin_y [expr {min(max($y, $bottom + $bin_height / 4), $bottom + 3 * $bin_height / 4)}]
    if {[inside_box $bin_x $bin_y] ne "" || [region_of $::boxes $bin_x $bin_y] ne $region} {
      continue
    }
    set room($key) [expr {$room($key) - $cell_room}]
    return [list $bin_x $bin_y]
  }
  utl::warn FLW 947 [format "No room for a tree cell within %d bins of (%.1f, %.1f) um." $::env(CLOCK_ROOM_REACH) \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  return [list $x $y]
}

# Middle of the pins' bounding box, which keeps the longest wire to them
# shortest
proc pin_middle {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    if {[dict exists $::projected $pin]} {
      lassign [dict get $::projected $pin] x y
    }
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# A buffer that drives the given input pins from the middle of them
set ::clock_buffer_count 0
proc add_clock_buffer {pins level {location ""} {master_name ""}} {
  global block
  if {$master_name eq ""} {
    set master_name [lindex $::clock_buffers 0]
  }
  set master [[ord::get_db] findMaster $master_name]
  set name "clock_${level}_$::clock_buffer_count"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  incr ::clock_buffer_count
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
  }
  if {$location eq ""} {
    set location [pin_middle $pins]
  }
  lassign [free_location {*}$location] x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# One level of clusters
# Leaves are clustered within their region. Above them, nodes in a channel
# between macros are clustered there while the channel still has a full
# cluster of them. Fewer join the open area as if they
# stood at the channel's mouth on the spine, so that they are grouped with
# their neighbours there, never with another channel's across a macro, and
# their parent goes to the spine. The first routed trial had a parent of
# two channels' leaves pushed off a macro into the wrong channel, whose
# wire went round the macro and left its bank 0.4 ns late.
set ::projected [dict create]
proc channel_mouth {region} {
  global boxes core
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set edges {}
  foreach box $boxes {
    lassign $box left bottom right top name
    if {$name in $region} {
      lappend edges [expr {($left + $right) / 2 < $middle ? $right : $left}]
    }
  }
  if {[lindex $edges 0] < $middle} {
    return [expr {[tcl::mathfunc::max {*}$edges] + 1}]
  }
  return [expr {[tcl::mathfunc::min {*}$edges] - 1}]
}

proc cluster_level {nodes capacity {span 0}} {
  global boxes
  set regions [dict create]
  foreach pin $nodes {
    lassign [$pin getAvgXY] found x y
    dict lappend regions [region_of $boxes $x $y] [list $x $y $pin]
  }
  set open {}
  if {[dict exists $regions open]} {
    set open [dict get $regions open]
    dict unset regions open
  }
  set groups {}
  dict for {region points} $regions {
    if {[llength $points] < $capacity && $span == 0} {
      set mouth [channel_mouth $region]
      foreach point $points {
        lassign $point x y pin
        dict set ::projected $pin [list $mouth $y]
        lappend open [list $mouth $y $pin]
      }
    } else {
      lappend groups {*}[cluster_points $points $capacity $span]
    }
  }
  if {[llength $open]} {
    lappend groups {*}[cluster_points $open $capacity $span]
  }
  return $groups
}

# Long wires
# Each sink further than CLOCK_WIRE_REACH along its wire's path gets
# repeaters, one every CLOCK_WIRE_REACH, so that every buffer is sized for
# the wire it really drives. Between
# two points of the open area the path turns at the lower point's x and the
# higher point's y, so it runs along the spine and the north band and never
# over a macro. A point in a channel is reached through the channel's mouth
# at its own height. In the first grouped trial an SRAM buffer 294 um from
# its parent in a straight line was 880 um away round the macro, and got no
# repeater.
proc wire_path {from to} {
  set points [list $from]
  set from_region [region_of $::boxes {*}$from]
  set to_region [region_of $::boxes {*}$to]
  if {$from_region ne $to_region} {
    if {$from_region ne "open"} {
      lappend points [list [channel_mouth $from_region] [lindex $from 1]]
    }
    if {$to_region ne "open"} {
      lappend points [list [channel_mouth $to_region] [lindex $to 1]]
    }
  }
  lappend points $to
  set path [list $from]
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start start_x start_y
    lassign $end end_x end_y
    if {$start_y < $end_y} {
      lappend path [list $start_x $end_y] $end
    } else {
      lappend path [list $end_x $start_y] $end
    }
  }
  return $path
}

proc path_length {path} {
  set length 0
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  return $length
}

proc point_along {path along} {
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    lassign $start start_x start_y
    lassign $end end_x end_y
    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    if {$along <= $length && $length > 0} {
      set fraction [expr {double($along) / $length}]
      return [list [expr {round($start_x + $fraction * ($end_x - $start_x))}] \
        [expr {round($start_y + $fraction * ($end_y - $start_y))}]]
    }
    set along [expr {$along - $length}]
  }
  return [lindex $path end]
}

set ::clock_repeaters 0
proc repeat_long_wires {net} {
  global dbu
  set reach [expr {$::env(CLOCK_WIRE_REACH) * $dbu}]
  set driver [clock_driver $net]
  regexp {^clock_(\d+|trunk)_\d+$} [$driver getName] -> level
  set source [lrange [[$driver findITerm X] getAvgXY] 1 2]
  foreach pin [clock_sinks $net] {
    set path [wire_path $source [lrange [$pin getAvgXY] 1 2]]
    set length [path_length $path]
    set count [expr {int(ceil(double($length) / $reach)) - 1}]
    if {$count < 1} {
      continue
    }
    set load $pin
    for {set index $count} {$index >= 1} {incr index -1} {
      set point [point_along $path [expr {double($length) * $index / ($count + 1)}]]
      set load [add_clock_buffer [list $load] $level $point]
      incr ::clock_repeaters
    }
    $load connect $net
  }
}

# Nets below a clock net, through buffers only
proc nets_below {net} {
  set nets [list $net]
  foreach pin [clock_sinks $net] {
    if {[string match clock_* [[$pin getInst] getName]]} {
      lappend nets {*}[nets_below [[[$pin getInst] findITerm X] getNet]]
    }
  }
  return $nets
}

# Buffer stages from a net down to its deepest register
proc stages_below {net} {
  set stages 0
  foreach pin [clock_sinks $net] {
    if {[string match clock_* [[$pin getInst] getName]]} {
      set stages [expr {max($stages, 1 + [stages_below [[[$pin getInst] findITerm X] getNet]])}]
    }
  }
  return $stages
}

# Register sinks of a clock net
proc register_sinks {net} {
  set sinks {}
  foreach pin [clock_sinks $net] {
    if {[string match sg13g2_sdf* [[[$pin getInst] getMaster] getName]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Leaves that keep spare sinks for the B stepping
# The stepping's new flops join existing leaves of their own clock: the
# u_gate banks, the output stage's status and pass registers, and ungated
# registers near u_gate.
proc leaf_capacity {gate} {
  if {$gate eq "" || [string match u_gate.* $gate] || [string match u_output.u_status_gate.* $gate]
      || [string match u_output.u_pass_gate.* $gate]} {
    return [expr {$::env(CLOCK_LEAF_SINKS) - $::env(CLOCK_SPARE_SINKS)}]
  }
  return $::env(CLOCK_LEAF_SINKS)
}

# A leaf's registers lie within CLOCK_LEAF_SPAN of half perimeter, so that
# its wire, and the spread of its registers' clocks, stay short in a sparse
# bank such as the input capture under the pins.
set leaf_span [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]

# Gated branches
# Each gate's registers are clustered into leaves, and the leaves into
# levels, until one buffer beside the gate can drive what is left, and its
# long wires get repeaters. The gate's input then stands for a node as high
# as its branch is deep, repeaters included.
set heights [dict create]
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks [register_sinks $net]
  if {[llength $sinks] != [llength [clock_sinks $net]]} {
    utl::error FLW 941 "Clock gate [$gate getName] drives more than registers."
  }
  set nodes [lmap group [cluster_level $sinks [leaf_capacity [$gate getName]] $leaf_span] {add_clock_buffer $group 1}]
  set level 1
  while {[llength $nodes] > $::env(CLOCK_BRANCHES)} {
    incr level
    set nodes [lmap group [cluster_level $nodes $::env(CLOCK_BRANCHES)] {add_clock_buffer $group $level}]
  }
  if {[llength $nodes] > 1} {
    incr level
    set nodes [list [add_clock_buffer $nodes $level [lrange [$output getAvgXY] 1 2]]]
  }
  [lindex $nodes 0] connect $net
  foreach below [lrange [nets_below $net] 1 end] {
    repeat_long_wires $below
  }
  dict set heights [$gate findITerm CLK] [expr {[stages_below $net] + 1}]
}

# Ungated tree
# Ungated registers start at height 0 and each gate's clock input at its
# branch's depth. Every level clusters the nodes of its height, and the
# level's buffers join the next height, until one node is left above the
# highest gate.
set root [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set top_height 0
foreach pin [register_sinks $root] {
  dict set heights $pin 0
}

# SRAM clock buffers
# Each macro gets a buffer beside its clock pins, in the nearest room
# outside the halo,
# which joins the ungated tree CLOCK_SRAM_HEIGHT levels above the registers.
# Its clock then arrives some stages ahead of theirs, and flow/sram_clock.tcl
# trims it to the lead.
set groups [dict create]
foreach pin $::sram_clock_pins {
  dict lappend groups [[$pin getInst] getName] $pin
}
set sram_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
lassign $::env(SRAM_HALO) halo_x halo_y
set index 0
dict for {macro pins} $groups {
  lassign [pin_centre $pins] x y
  set box [[$block findInst $macro] getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - round($halo_y * $dbu) - [$sram_master getHeight] / 2}]
  } else {
    set y [expr {[$box yMax] + round($halo_y * $dbu) + [$sram_master getHeight] / 2}]
  }
  lassign [free_location $x $y] x y
  set buffer [odb::dbInst_create $block $sram_master "sram_clock_buffer_$index"]
  $buffer setLocation [expr {$x - [$sram_master getWidth] / 2}] [expr {$y - [$sram_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  dict set heights [$buffer findITerm A] $::env(CLOCK_SRAM_HEIGHT)
  incr index
}
dict for {pin height} $heights {
  set top_height [expr {max($top_height, $height)}]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
}
set height 0
set nodes {}
while {1} {
  dict for {pin node_height} $heights {
    if {$node_height == $height} {
      lappend nodes $pin
    }
  }
  if {$height >= $top_height && [llength $nodes] == 1} {
    break
  }
  set capacity [expr {$height == 0 ? [leaf_capacity ""] : $::env(CLOCK_BRANCHES)}]
  set span [expr {$height == 0 ? $leaf_span : 0}]
  incr height
  set nodes [lmap group [cluster_level $nodes $capacity $span] {add_clock_buffer $group $height}]
}

# Trunk
# The port's own wire ends at a buffer beside the pin, which drives the
# trunk to the top of the tree.
set port_pins [[$block findBTerm $::env(CLOCK_PORT)] getBPins]
set port_box [lindex [[lindex $port_pins 0] getBoxes] 0]
set pin_x [expr {max([$core xMin], ([$port_box xMin] + [$port_box xMax]) / 2)}]
set pin_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk [add_clock_buffer $nodes trunk [list $pin_x $pin_y]]
$trunk connect $root
foreach net [nets_below $root] {
  if {[clock_driver $net] ne ""} {
    repeat_long_wires $net
  }
}
utl::info FLW 942 "Clock tree of $::clock_buffer_count buffers, $::clock_repeaters of them repeaters on long wires, $height levels above the registers."
