# Repair of the routed database
# Timing is read on the finishing stage's extracted parasitics. Only edits
# whose wires are short or unchanged are made here: stronger drivers and
# buffers beside weak ones, delay cells at hold endpoints and gate sizing
# for setup. No register and no tree cell moves, since the tree is built
# for the routed block at its own stage. Delay stages on the SRAM clocks and
# the early port trees go in only where routing moved them past their
# limits, and each is logged. Buffering along a long net needs its wire
# estimated, which this session cannot do (new nets get wire-load models),
# so that is left to the stages before routing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPAIR_INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed parasitics
# Extraction in this session would drop the router's patches and leave
# wires that detailed routing rejects (DRT-1010), so the finishing stage's
# SPEF is read, scaled to each corner's RC (see the Makefile). It is read
# before the constraints, whose port budgets count from the register nearest
# the mean clock arrival when they are read (runs/15-eco.rst).
read_spef -corner slow $::env(REPAIR_SPEF_SLOW)
read_spef -corner fast $::env(REPAIR_SPEF_FAST)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set repair_dir $::env(REPAIR_DIR)

# Procs from the copy that the Makefile puts beside this script
source $repair_dir/clock_procs.tcl

proc report_state {stage} {
  global repair_dir
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_check_types -max_slew -max_capacitance -violators > $repair_dir/electrical_$stage.rpt
  report_checks -path_delay max -group_path_count 20 -fields {cap slew} -digits 3 > $repair_dir/setup_$stage.rpt
  report_checks -path_delay min -group_path_count 20 -fields {cap slew} -digits 3 > $repair_dir/hold_$stage.rpt
}
report_state before

# Incremental global routing from here on, so that every net that the
# repair creates or changes gets new guides.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

# Spares fixed again
# In run 30 the routing stage left one spare gate PLACED where it stood
# (spare_034_and0), so this repair's legalization could have moved it. Every
# spare is made FIRM again before anything is legalized.
set refixed {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
    lappend refixed [$inst getName]
  }
}
utl::info FLW 890 "[llength $refixed] spare cells made FIRM again: [lrange $refixed 0 9]"

# Placement before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Rounds
# The first round makes every edit below. Its session cannot see the wires
# of what it moves or adds: a pin added to a routed net keeps that net's
# extracted wires, with none to the new pin, and a new net has no wire at
# all. In run 18 a register behind a new copy of its leaf buffer missed hold
# by 23 ps at the fast corner at sign-off: the copy's input wire goes round
# a macro and delays the register's clock. On run 17's block, adding that
# copy in this session moved the register's clock at the fast corner from
# 1.152 to 1.133 ns, earlier instead of later. The second round starts from
# the first round's routed block and its own extraction, so it sees every
# wire, and repairs only drive strength, setup and hold. It edits no clock
# net, and its hold cells go on short new nets at their endpoints.
set full_round [expr {$::env(REPAIR_ROUND) == 1}]
set rewired [dict create]

# Nets whose extraction is split
# Extraction can leave a routed net in pieces where the router joined two
# of its paths by a short jog that the extractor drops, although the layout
# is connected. In trial E one register's output reached an xnor input only
# that way, and sign-off failed the net's parasitics. Routed again alone,
# the net came back with the same wire, so each load that extraction leaves
# apart gets a buffer beside it (below), which gives the net another shape.
# The second round checks the first round's extraction.
set annotation $repair_dir/annotation_round$::env(REPAIR_ROUND).rpt
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set partial 0
set reported 0
set parsed 0
set split_loads {}
while {[gets $stream line] >= 0} {
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> reported]} {
    set partial 1
  } elseif {[string match "Found *" $line]} {
    set partial 0
  } elseif {$partial && [regexp {^ (\S+)$} $line -> driver]} {
    set split [string last / $driver]
    if {$split < 0} {
      set net [[$block findBTerm $driver] getNet]
    } else {
      set net [[[$block findInst [string range $driver 0 [expr {$split - 1}]]] findITerm [string range $driver [expr {$split + 1}] end]] getNet]
    }
    dict set rewired [$net getName] $net
    incr parsed
  } elseif {$partial && [regexp {^  (\S+)$} $line -> load]} {
    lappend split_loads $load
  }
}
close $stream
if {$parsed != $reported} {
  utl::error FLW 889 "$reported drivers with split parasitics reported, $parsed read ($annotation)."
}
if {$parsed && ![llength $split_loads]} {
  utl::error FLW 883 "No load of the $parsed drivers with split parasitics read ($annotation)."
}

set dbu [$block getDbUnitsPerMicron]
proc pin_location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Buffers at loads with split parasitics
# A tied load, such as a spare cell's input, gets a tie cell of its own
# instead, so that a spare stays tied directly and its dont_touch holds.
set split_buffers 0
foreach load $split_loads {
  set pins [get_pins -quiet $load]
  if {[llength $pins] != 1} {
    utl::error FLW 879 "Load $load with split parasitics not found ($annotation)."
  }
  set iterm [sta::sta_to_db_pin $pins]
  set tie ""
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      set tie $pin
    }
  }
  if {$tie ne ""} {
    set cell [odb::dbInst_create $block [[$tie getInst] getMaster] repair_split_$split_buffers]
    set net [odb::dbNet_create $block repair_split_net_$split_buffers]
    lassign [$iterm getAvgXY] found x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm [[$tie getMTerm] getName]] connect $net
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  } else {
    insert_buffer -buffer_cell $::env(REPAIR_REPEATER) -load_pins $pins \
      -location [pin_location $iterm] \
      -buffer_name repair_split_$split_buffers -net_name repair_split_net_$split_buffers
  }
  incr split_buffers
}
utl::info FLW 885 "$split_buffers loads of [dict size $rewired] nets with split parasitics buffered."

proc latest_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

if {$full_round} {
  # SRAM clock lead after routing
  # The routed register tree came out slower than its placement estimate, so
  # the macros led the registers' mean by up to 1.4 ns against the 0.8 ns
  # that the tree was built for. Each macro's clock buffer gets delay stages
  # behind it until its lead is back within tolerance. The stages go between
  # the buffer and the macro, where every net is short. In front of the buffer
  # (run 13) the first stage cut the tree's long routed net, whose extracted
  # wire delay then no longer counted, so each lead was computed too large and
  # the east column came out 0.27 to 0.49 ns ahead once routed. This runs
  # before any other edit, while every tree net has its extracted wires.
  lassign [register_clock_mean] register_mean
  set sram_stages 0
  foreach buffer [$block getInsts] {
    if {![string match sram_clock_buffer_* [$buffer getName]]} {
      continue
    }
    set output [get_pins [$buffer getName]/X]
    set macro_pins [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    for {set step 0} {$step < $::env(REPAIR_SRAM_STAGES)} {incr step} {
      set lead [expr {$register_mean - [latest_arrival $macro_pins]}]
      if {$lead - $::env(SRAM_CLOCK_LEAD) < $::env(SRAM_CLOCK_TOLERANCE)} {
        break
      }
      insert_buffer -buffer_cell $::env(SRAM_CLOCK_STAGE) -net [get_nets -of_objects $output] \
        -location [pin_location [sta::sta_to_db_pin $output]] \
        -buffer_name sram_clock_trim_$sram_stages -net_name sram_clock_trim_net_$sram_stages
      incr sram_stages
    }
    utl::info FLW 877 [format "%s: %.3f ns ahead of the register mean after %d trimming stages." \
      [$buffer getName] [expr {$register_mean - [latest_arrival $macro_pins]}] $step]
  }
  utl::info FLW 878 "$sram_stages delay stages added behind the SRAM clock buffers."
}

# Stronger drivers
# Every net with a slew or capacitance violation gets the next drive
# strength of its driver, up to three times. The wire stays as routed, so
# its extracted load stays valid for the next round.
proc violating_pins {stage} {
  global repair_dir
  set report $repair_dir/electrical_$stage.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set pins [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match *VIOLATED* $line]} {
      dict set pins [lindex $line 0] 1
    }
  }
  close $stream
  return [dict keys $pins]
}

proc pin_driver {name} {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

proc next_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master all family size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if {![regexp "^${family}_(\[0-9\]+)\$" $name all other] || $other <= $size} {
      continue
    }
    if {[lsearch -exact $::env(DONT_USE_CELLS) $name] >= 0} {
      continue
    }
    if {$best eq "" || $other < [lindex $best 1]} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}

# Registers and tree cells keep their place
# They are locked whenever the repair legalizes, and one of them is sized
# up only where the larger cell fits where it stands, over free sites or
# cells that legalization may push aside. In run 26 the first round sized
# 12 registers up unlocked, and legalization shifted each of them by one
# site or more to fit.
proc keeps_place {inst} {
  global before
  set name [$inst getName]
  return [expr {[dict exists $before $name]
    && ([string match sg13g2_sdf* [[$inst getMaster] getName]] || [regexp {^(sram_)?clock_} $name])}]
}

set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# The test is made on the cell as it stands after the swap, against every
# neighbour as it stands then, so that two neighbours sized in one pass see
# each other's new size. A swapped cell keeps its origin, so a mirrored cell
# grows to the left.
proc fits_in_place {inst} {
  global block row_spans
  set box [$inst getBBox]
  set low_x [$box xMin]
  set high_x [$box xMax]
  set inside 0
  if {[dict exists $row_spans [$box yMin]]} {
    foreach span [dict get $row_spans [$box yMin]] {
      lassign $span low high
      if {$low_x >= $low && $high_x <= $high} {
        set inside 1
      }
    }
  }
  if {!$inside} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [$other_box xMin] >= $high_x || [$other_box xMax] <= $low_x} {
      continue
    }
    if {[keeps_place $other] || [$other getPlacementStatus] eq "FIRM"} {
      return 0
    }
  }
  return 1
}

set ::kept_sizes [dict create]
proc keep_size {inst master} {
  if {![dict exists $::kept_sizes [$inst getName]]} {
    utl::info FLW 888 "[$inst getName] keeps its size: $master does not fit where it stands."
  }
  dict set ::kept_sizes [$inst getName] 1
}

proc size_up {instances} {
  set changed 0
  foreach inst $instances {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set weaker [[$inst getMaster] getName]
    set stronger [next_size $weaker]
    if {$stronger eq ""} {
      continue
    }
    replace_cell [$inst getName] $stronger
    if {[keeps_place $inst] && ![fits_in_place $inst]} {
      replace_cell [$inst getName] $weaker
      keep_size $inst $stronger
      continue
    }
    incr changed
  }
  return $changed
}

set upsized 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach pin [violating_pins round$round] {
    set inst [pin_driver $pin]
    if {$inst ne "" && ![[$inst getMaster] isBlock]} {
      dict set drivers $inst 1
    }
  }
  set changed [size_up [dict keys $drivers]]
  utl::info FLW 873 "Round $round: $changed drivers made stronger."
  incr upsized $changed
  if {!$changed} {
    break
  }
}

# Margin on small drivers
# Nets that the repair's own routing touches can grow: run 09 left one
# register at 305.8 fF against 300 after rerouting. Gates and registers on
# signal nets are therefore sized up until they are REPAIR_CAP_MARGIN percent
# under the 300 fF limit of the small cells. Buffers and clock nets are left
# to their own, higher limits.
set_max_capacitance [expr {0.3 * (1.0 - $::env(REPAIR_CAP_MARGIN) / 100.0)}] [current_design]
set margin_upsized 0
for {set round 1} {$round <= 2} {incr round} {
  set drivers [dict create]
  foreach pin [violating_pins margin$round] {
    set inst [pin_driver $pin]
    if {$inst eq "" || [[$inst getMaster] isBlock] || [string match sg13g2_buf_* [[$inst getMaster] getName]]
        || [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]] getNet]
    if {[$net getSigType] ne "CLOCK"} {
      dict set drivers $inst 1
    }
  }
  set changed [size_up [dict keys $drivers]]
  incr margin_upsized $changed
  if {!$changed} {
    break
  }
}
set_max_capacitance 1000 [current_design]
utl::info FLW 882 "$margin_upsized gates and registers sized up for the capacitance margin."

# Buffers for what sizing cannot mend
# A gate that has no stronger size gets a buffer beside it, which drives
# the routed wire. Where the driver is already the strongest buffer, the
# slew comes from the wire's own resistance, and a repeater at the load pin
# takes the slow edge under its own, much higher, input limit.
set driver_buffers 0
set repeaters 0
set buffered [dict create]
foreach pin [violating_pins buffers] {
  set inst [pin_driver $pin]
  if {$inst eq "" || [[$inst getMaster] isBlock]} {
    utl::warn FLW 874 "$pin keeps its violation: no driver to mend."
    continue
  }
  if {[dict exists $buffered [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set output [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  set net [get_nets -of_objects $output]
  if {![string match sg13g2_buf_* $master]} {
    dict set buffered [$inst getName] 1
    insert_buffer -buffer_cell $::env(REPAIR_DRIVER_BUFFER) -net $net \
      -location [pin_location [sta::sta_to_db_pin $output]] \
      -buffer_name repair_driver_$driver_buffers -net_name repair_driver_net_$driver_buffers
    incr driver_buffers
  } elseif {[get_property [get_pins $pin] direction] eq "input"
            && ![[[sta::sta_to_db_pin [get_pins $pin]] getInst] isDoNotTouch]} {
    insert_buffer -buffer_cell $::env(REPAIR_REPEATER) -load_pins [get_pins $pin] \
      -location [pin_location [sta::sta_to_db_pin [get_pins $pin]]] \
      -buffer_name repair_repeater_$repeaters -net_name repair_repeater_net_$repeaters
    incr repeaters
  } else {
    utl::warn FLW 876 "$pin keeps its violation: its driver is the strongest buffer."
  }
}
utl::info FLW 875 "$upsized drivers made stronger, $driver_buffers buffers beside drivers, $repeaters repeaters at load pins, [dict size $::kept_sizes] registers or tree cells left at their size."

if {$full_round} {
  # Port registers early on the tree
  # Port budgets count from the registers' mean arrival, and the plan keeps
  # every register on a port path within PORT_OFFSET_LIMIT of it. On the
  # routed tree the output stage's two entry banks arrived up to 0.305 ns
  # early at the slow corner, the whole of each gated tree. Each gated tree
  # with a port register earlier than the limit less PORT_OFFSET_MARGIN gets
  # delay stages between its clock gate and the tree, up to three.
  proc tree_root {pin} {
    set net [get_nets -of_objects $pin]
    while 1 {
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
        return $net
      }
      set net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
    }
  }

  set inputs [lmap port [get_ports -filter "direction == input"] {get_name $port}]
  set inputs [lsearch -all -inline -not -regexp $inputs "^($::env(CLOCK_PORT)|scan_en)\$"]
  set port_cells [dict create]
  foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] 1
  }
  set earliest [expr {$register_mean - $::env(PORT_OFFSET_LIMIT) + $::env(PORT_OFFSET_MARGIN)}]
  set early_trees [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]
        && [get_property $pin arrival_max_rise] < $earliest} {
      dict lappend early_trees [get_full_name [tree_root $pin]] $pin
    }
  }
  set port_stages 0
  dict for {root pins} $early_trees {
    for {set step 0} {$step < 3} {incr step} {
      if {[tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] >= $earliest} {
        break
      }
      set net [tree_root [lindex $pins 0]]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      insert_buffer -buffer_cell $::env(SRAM_CLOCK_STAGE) -net $net \
        -location [pin_location [sta::sta_to_db_pin $driver]] \
        -buffer_name port_clock_trim_$port_stages -net_name port_clock_trim_net_$port_stages
      incr port_stages
    }
    utl::info FLW 881 [format "%s: earliest port register %.3f ns from the register mean." \
      $root [expr {[tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] - $register_mean}]]
  }
  utl::info FLW 880 "[dict size $early_trees] gated trees with early port registers, $port_stages delay stages added."
}

# Cells that are where they were, and every register and tree cell, locked
# against legalization. Unchanged cells under a register or tree cell that
# was sized up stay free, so that they make room for it.
proc lock_unchanged {} {
  global block before
  set locked {}
  set grown [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set unchanged [expr {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
    if {$unchanged || [keeps_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    if {!$unchanged && [keeps_place $inst]} {
      set box [$inst getBBox]
      dict lappend grown [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach inst $locked {
    set box [$inst getBBox]
    if {[keeps_place $inst] || ![dict exists $grown [$box yMin]]} {
      continue
    }
    foreach span [dict get $grown [$box yMin]] {
      lassign $span low high
      if {[$box xMin] < $high && [$box xMax] > $low} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  return $locked
}

proc unlock {instances} {
  foreach inst $instances {
    $inst setPlacementStatus PLACED
  }
}

# Hold and setup
# Hold delay cells go at the endpoints, on short new nets. Setup is repaired
# by sizing and pin swaps only, without new buffers on routed wires.
# The hold repair legalizes as it inserts, and pushes placed cells aside to
# make room. Their nets are then routed again, and this session still reads
# their old wires. In the first trial of the second round it moved 81 cells
# by up to 22 um, and one register's output net, rerouted to a moved hold
# cell, fell from 111 to 73 fF: that path, +0.059 ns at sign-off before,
# came out -0.017 ns at the fast corner. Every placed cell is therefore
# locked while hold cells go in, so that they take free sites and nothing
# else moves. In the first round too, where it had pushed 26 registers aside
# on the first routed block of the planned tree.
set held [lock_unchanged]
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
unlock $held
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -repair_tns 100 -max_iterations 200 -verbose
report_state repaired

# Sizes from the setup repair
# repair_timing sizes registers and tree cells with no regard to their place.
# Any that no longer fits where it stands goes back to its size before the
# repair, so that legalization never has to move it.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![keeps_place $inst] || [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  if {![fits_in_place $inst]} {
    set grown [[$inst getMaster] getName]
    replace_cell $name [lindex [dict get $before $name] 0]
    keep_size $inst $grown
    incr restored
  }
}
utl::info FLW 889 "$restored registers or tree cells sized by the setup repair set back, as they did not fit."

# Hold cells at their loads
# The hold repair puts its delay cell by the driver, so the cell drives the
# whole routed wire, which this session sees without its wire. One such cell
# read 305.3 fF against the 300 fF limit once routed (run 13). A new hold
# cell whose loads spread further than REPAIR_HOLD_REACH from it moves to
# their centre, and the driver, which drove that wire before, drives the
# long part again. A chain of hold cells moves back from its end, one cell
# a round.
set hold_reach [expr {$::env(REPAIR_HOLD_REACH) * $dbu}]
set seated 0
for {set round 0} {$round < 4} {incr round} {
  set moves 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set loads [lmap pin [[$output getNet] getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]
    if {![llength $loads]} {
      continue
    }
    lassign [$output getAvgXY] found x y
    set spread 0
    foreach pin $loads {
      lassign [$pin getAvgXY] found load_x load_y
      set spread [expr {max($spread, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$spread <= $hold_reach} {
      continue
    }
    lassign [pin_centre $loads] centre_x centre_y
    if {abs($centre_x - $x) + abs($centre_y - $y) <= $hold_reach / 2} {
      continue
    }
    $inst setLocation $centre_x $centre_y
    incr moves
  }
  incr seated $moves
  if {!$moves} {
    break
  }
}
utl::info FLW 884 "$seated hold cells moved to the centre of their loads."

# Legalization of new and resized cells only
set locked [lock_unchanged]
detailed_placement
unlock $locked

# A cell sized up in place can be left over a locked neighbour, which the
# locked pass does not move (a read register over the tie cell beside it in
# the run of record). A second pass with every cell free moves only what
# still overlaps, and its nets are routed again with the others.
if {[catch {check_placement -verbose}]} {
  detailed_placement
  check_placement -verbose
}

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
set touched [dict merge $touched $rewired]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 871 "[dict size $touched] nets routed again."
global_route -end_incremental

# Registers and tree cells moved
# The tree is built for the routed block at its own stage, so none should
# move here. Any that did is named in the log.
set moved_registers 0
set moved_tree 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
    continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr moved_registers
    utl::info FLW 887 "Register $name moved."
  } elseif {[regexp {^(sram_)?clock_} $name]} {
    incr moved_tree
    utl::info FLW 887 "Tree cell $name moved."
  }
}
utl::info FLW 886 "$moved_registers registers and $moved_tree tree cells moved."

# Detailed route and fill
detailed_route -output_drc $::env(REPAIR_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(REPAIR_DIR)/routed.odb
# Antenna repair as the flow's routing stage does it: the first call can
# report nothing to repair while the check still finds a violation.
set antenna_rounds 0
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPAIR_DIR)/antenna_drc.rpt -droute_end_iter 64 -verbose 1
}
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $::env(REPAIR_DIR)/antenna_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPAIR_DIR)/antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(REPAIR_OUTPUT_DB)
