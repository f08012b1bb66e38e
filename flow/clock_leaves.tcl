# Clock leaves across a macro (after the tree, with clock_fanout.tcl)

# A small gated tree ends in its H-tree's last buffers, which take the
# registers nearest to them with no clustering, so a leaf can feed registers
# on both sides of a macro (ramp buffer pairing registers in the slice
# channel and in the north band, across the 1P macro). Routed, each such
# register's wire crosses or goes round the macro. The registers across a
# macro from their leaf buffer get a copy of that buffer at their centre, fed
# from the same parent, so that one wire goes round instead of one for each
# register. A leaf whose registers all lie across a macro moves there.
set block [ord::get_db_block]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc segment_hits_macro {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x0 == $x1} {
      if {$x0 > $left && $x0 < $right && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
        return 1
      }
    } elseif {$y0 > $bottom && $y0 < $top && min($x0, $x1) < $right && max($x0, $x1) > $left} {
      return 1
    }
  }
  return 0
}

# Both L-shaped routes between the points meet a macro
proc across_macro {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set first [expr {[segment_hits_macro $x0 $y0 $x0 $y1] || [segment_hits_macro $x0 $y1 $x1 $y1]}]
  set second [expr {[segment_hits_macro $x0 $y0 $x1 $y0] || [segment_hits_macro $x1 $y0 $x1 $y1]}]
  return [expr {$first && $second}]
}

set split_leaves 0
set moved_leaves 0
set far_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffer [clock_driver $net]
  if {![is_clock_buffer $buffer]} {
    continue
  }
  set near {}
  set far {}
  set dummies {}
  set leaf 1
  lassign [[$buffer findITerm X] getAvgXY] found buffer_x buffer_y
  foreach pin [clock_sinks $net] {
    set name [[[$pin getInst] getMaster] getName]
    if {[string match clkload* [[$pin getInst] getName]]} {
      lappend dummies [$pin getInst]
      continue
    }
    if {![string match sg13g2_sdf* $name]} {
      set leaf 0
      break
    }
    lassign [$pin getAvgXY] found x y
    if {[across_macro [list $buffer_x $buffer_y] [list $x $y]]} {
      lappend far $pin
    } else {
      lappend near $pin
    }
  }
  if {!$leaf || ![llength $far]} {
    continue
  }
  incr far_registers [llength $far]
  if {[llength $near]} {
    clone_clock_buffer $buffer $far
    incr split_leaves
  } else {
    lassign [pin_centre $far] centre_x centre_y
    foreach inst [concat [list $buffer] $dummies] {
      $inst setLocation $centre_x $centre_y
    }
    incr moved_leaves
  }
}
utl::info FLW 937 "$far_registers registers across a macro from their leaf buffer: $split_leaves leaves split, $moved_leaves moved."
