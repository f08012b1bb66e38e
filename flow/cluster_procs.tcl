# Location clusters for the tie cells and the clock tree

# Macro boxes with their halo, in database units
proc macro_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(SRAM_HALO) halo_x halo_y
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}] [$inst getName]]
  }
  return $boxes
}

# Region of a point
# A point with a macro straight above it and another straight below lies in
# the channel between them. Every other point lies in the open area of the
# north band and the spine. Clusters never mix regions, so no cluster spans
# a macro. A macro's own pin lies inside its box, and counts on the side of
# the nearer edge, where its pin row faces: a tie for the bit masks of a
# ramp buffer facing down was once shared with registers above the macro,
# and its wire round the macro broke the pins' slew limit.
proc region_of {boxes x y} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y > $bottom && $y < $top} {
      set y [expr {$y - $bottom < $top - $y ? $bottom - 1 : $top + 1}]
      break
    }
  }
  set above ""
  set below ""
  foreach box $boxes {
    lassign $box left bottom right top name
    if {$x < $left || $x > $right} {
      continue
    }
    if {$bottom >= $y && ($above eq "" || $bottom < [lindex $above 0])} {
      set above [list $bottom $name]
    }
    if {$top <= $y && ($below eq "" || $top > [lindex $below 0])} {
      set below [list $top $name]
    }
  }
  if {$above ne "" && $below ne ""} {
    return [list [lindex $below 1] [lindex $above 1]]
  }
  return open
}

# Groups of at most capacity points, by halving along the wider side
# Each point is {x y item}, and each group a list of items. The group count
# is the smallest that the capacity allows, and each half of a cut gets a
# share of the points in proportion to its share of the groups. With a span
# (database units), a group whose half perimeter is wider is halved again,
# so a sparse bank gets more, smaller groups.
proc split_points {points groups {span 0}} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$groups <= 1} {
    if {$span <= 0 || $width + $height <= $span || [llength $points] < 2} {
      return [list [lmap point $points {lindex $point 2}]]
    }
    set groups 2
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set left [expr {$groups / 2}]
  set cut [expr {round(double([llength $points]) * $left / $groups)}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $left $span] \
    [split_points [lrange $sorted $cut end] [expr {$groups - $left}] $span]]
}

proc cluster_points {points capacity {span 0}} {
  return [split_points $points [expr {([llength $points] + $capacity - 1) / $capacity}] $span]
}

# Clusters that keep to their region
proc cluster_by_region {boxes points capacity} {
  set regions [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend regions [region_of $boxes $x $y] $point
  }
  set groups {}
  dict for {region members} $regions {
    lappend groups {*}[cluster_points $members $capacity]
  }
  return $groups
}
