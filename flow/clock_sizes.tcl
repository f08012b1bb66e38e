# Clock buffer sizes (sourced by the clock-tree stage)

# Every tree buffer starts at the largest size, so that its loads see a
# sharp input. From the leaves up, the buffers of each level then start at
# the smallest size of the kit's list and step up one size at a time while
# the slew at their loads exceeds the level's limit at the slow corner, on
# placement parasitics. Leaves, which are most of the tree's power, take
# CLOCK_SLEW. The few hundred buffers above them take CLOCK_UPPER_SLEW,
# because a sharper edge there shortens every path through them. A size change drops the parasitics of the nets on
# the cell, so they are estimated again after each step. A parent's smaller
# size slows its children's input edges a little, so a second pass from the
# leaves up mends what that pushed over.
set tree_buffers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clock_(\d+|trunk)_\d+$} [$inst getName] -> level]} {
    if {$level eq "trunk"} {
      set level 1000
    }
    dict lappend tree_buffers $level $inst
  }
}
foreach level [dict keys $tree_buffers] {
  foreach inst [dict get $tree_buffers $level] {
    replace_cell [$inst getName] [lindex $clock_buffers end]
  }
}

proc load_slew {inst} {
  set worst 0.0
  foreach pin [clock_sinks [[$inst findITerm X] getNet]] {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
  }
  return $worst
}

proc step_up {insts limit} {
  set stepped 0
  foreach inst $insts {
    set size [lsearch $::clock_buffers [[$inst getMaster] getName]]
    if {$size < [llength $::clock_buffers] - 1 && [load_slew $inst] > $limit} {
      replace_cell [$inst getName] [lindex $::clock_buffers [expr {$size + 1}]]
      incr stepped
    }
  }
  return $stepped
}

foreach level [lsort -integer [dict keys $tree_buffers]] {
  set insts [dict get $tree_buffers $level]
  foreach inst $insts {
    replace_cell [$inst getName] [lindex $clock_buffers 0]
  }
  set limit [expr {$level == 1 ? $::env(CLOCK_SLEW) : $::env(CLOCK_UPPER_SLEW)}]
  while {1} {
    estimate_parasitics -placement
    if {![step_up $insts $limit]} {
      break
    }
  }
}
set stepped 0
foreach level [lsort -integer [dict keys $tree_buffers]] {
  set limit [expr {$level == 1 ? $::env(CLOCK_SLEW) : $::env(CLOCK_UPPER_SLEW)}]
  while {1} {
    estimate_parasitics -placement
    set count [step_up [dict get $tree_buffers $level] $limit]
    if {!$count} {
      break
    }
    incr stepped $count
  }
}
utl::info FLW 943 "Clock buffer sizes: $stepped buffers stepped up again after their parents were sized."

set counts [dict create]
dict for {level insts} $tree_buffers {
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
  }
}
utl::info FLW 944 "Clock buffers by size: [join [lmap {size count} $counts {list $count $size}] {, }]."
