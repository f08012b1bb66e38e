# Functional ECO of the B stepping on the routed base

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Base parasitics at each corner
# The finishing stage's SPEF is read scaled to the sign-off corners (see the
# Makefile), and before the constraints: their port budgets count from the
# register nearest the mean clock arrival, which is chosen when they are
# read. Read without wires, the choice was 0.2 ns off on run 13's base and
# the output ports showed 158 hold misses that sign-off does not see. New
# nets get a wire estimate below.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)

proc report_state {stage} {
  global eco_dir
  set lines {}
  foreach corner {slow fast} {
    foreach path {max min} {
      lappend lines [format "%s %s worst %.3f tns %.3f" $corner $path \
        [worst_slack -corner $corner -$path] [total_negative_slack -corner $corner -$path]]
    }
  }
  set stream [open $eco_dir/timing_$stage.txt w]
  puts $stream [join $lines \n]
  close $stream
  report_checks -path_delay max -group_path_count 10 -fields {cap slew} -digits 3 > $eco_dir/setup_$stage.rpt
  report_checks -path_delay min -group_path_count 10 -fields {cap slew} -digits 3 > $eco_dir/hold_$stage.rpt
  utl::info FLW 960 "Timing $stage: [join $lines {, }]"
}
report_state before
set base_hold [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]

# Incremental global routing
# It must start before the first edit, or the new nets get no guides.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Database netlist for the patch
set stream [open $eco_dir/database.tsv w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $stream [join [list inst [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \t]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $stream [join [list pin [$inst getName] [[$iterm getMTerm] getName] \
      [expr {[$iterm isOutputSignal] ? "out" : "in"}] [expr {$net eq "NULL" ? "" : [$net getName]}]] \t]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  puts $stream [join [list port [$bterm getName] [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}] \
    [[$bterm getNet] getName]] \t]
}
close $stream
exec $::env(PYTHON_EXE) $::env(ECO_PATCH_SCRIPT) $::env(ECO_NETLIST_JSON) $eco_dir/database.tsv \
  [lindex $::env(LIB_FILES) 0] $eco_dir/patch.txt >@ stdout

# Patch
# Registers keep their names, so a new flop is named as in the new netlist
# and its output net after the register. Every other new cell and net is
# numbered.
set added {}
set flops [dict create]
set flop_clocks [dict create]
set old_nets {}
set flop_master [$db findMaster $::env(ECO_FLOP)]

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 961 "Net $name already exists."
  }
  return [odb::dbNet_create $block $name]
}

proc add_cell {master name} {
  global db block added
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 962 "Cannot create $master $name."
  }
  lappend added $cell
  return $cell
}

# Constants come from one new tie cell for each value.
set ties [dict create]
proc patch_net {reference} {
  global block flops ties
  lassign [split $reference :] kind name
  switch $kind {
    db {
      set net [$block findNet [string range $reference 3 end]]
      if {$net eq "NULL"} {
        utl::error FLW 963 "Net [string range $reference 3 end] is not in the database."
      }
      return $net
    }
    new {
      set net [$block findNet $name]
      return [expr {$net eq "NULL" ? [new_net $name] : $net}]
    }
    flop {
      return [[[dict get $flops [string range $reference 5 end]] findITerm Q] getNet]
    }
    const0 - const1 {
      if {![dict exists $ties $kind]} {
        set master [expr {$kind eq "const1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [add_cell $master eco_tie_[dict size $ties]]
        set net [new_net eco_tie_net_[dict size $ties]]
        [lindex [lmap pin [$tie getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}] 0] connect $net
        dict set ties $kind $net
      }
      return [dict get $ties $kind]
    }
  }
  utl::error FLW 964 "Unknown patch reference $reference."
}

proc reconnect {iterm net} {
  global old_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend old_nets [$net getName]
}

set patch [open $eco_dir/patch.txt]
set lines [split [string trim [read $patch]] \n]
close $patch

foreach line $lines {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "flop"} {
    lassign $fields kind name clock
    set flop [odb::dbInst_create $block $flop_master $name]
    lappend added $flop
    dict set flops $name $flop
    dict set flop_clocks $name $clock
    set register [lindex [split $name \$] 0]
    [$flop findITerm Q] connect [new_net [expr {[$block findNet $register] eq "NULL" ? $register : "${register}_q"}]]
  }
}

set gate_count 0
foreach line $lines {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    gate {
      set cell [add_cell [lindex $fields 1] eco_cell_[incr gate_count]]
      foreach connection [lrange $fields 2 end] {
        regexp {^([^=]+)=(.*)$} $connection -> pin reference
        [$cell findITerm $pin] connect [patch_net $reference]
      }
    }
    connect {
      set target [lindex $fields 1]
      set slash [string last / $target]
      set inst [$block findInst [string range $target 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 965 "Endpoint $target is not in the database."
      }
      reconnect [$inst findITerm [string range $target [expr {$slash + 1}] end]] [patch_net [lindex $fields 2]]
    }
    split {
      # A full net gives one of its loads to the new buffer that takes its
      # new loads. The load with the most setup slack goes, as the buffer
      # delays it.
      lassign $fields kind name output candidates
      set best ""
      foreach target [split $candidates " "] {
        set slack [get_property [get_pins $target] slack_max]
        if {![string is double -strict $slack]} {
          set slack 1e30
        }
        if {$best eq "" || $slack > [lindex $best 0]} {
          set best [list $slack $target]
        }
      }
      set target [lindex $best 1]
      set slash [string last / $target]
      set inst [$block findInst [string range $target 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 924 "Load $target of $name is not in the database."
      }
      reconnect [$inst findITerm [string range $target [expr {$slash + 1}] end]] [patch_net $output]
      utl::info FLW 925 [format "%s gives its load %s (setup slack %.3f ns) to %s." $name $target [lindex $best 0] $output]
    }
    port {
      # An output keeps its port buffers, and the new logic drives the
      # first of them.
      set bterm [$block findBTerm [lindex $fields 1]]
      set net [$bterm getNet]
      set first ""
      while 1 {
        set driver [lindex [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set first [[$driver getInst] findITerm A]
        set net [$first getNet]
      }
      if {$first ne ""} {
        reconnect $first [patch_net [lindex $fields 2]]
      } else {
        lappend old_nets [[$bterm getNet] getName]
        $bterm disconnect
        $bterm connect [patch_net [lindex $fields 2]]
      }
    }
  }
}
utl::info FLW 966 "[dict size $flops] flops and $gate_count gates from the new netlist."

# Dead logic
# Gates that the patch left without loads go, back through their inputs.
# Antenna diodes on a dead net go with it.
proc is_kept {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {[$master isBlock] || [string match sg13g2_sdf* $name] || [string match sg13g2_*lgcp* $name]}]
}

proc sweep {names} {
  global block removed old_nets
  set queue $names
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || ($driver ne "" && [is_kept $driver])} {
      continue
    }
    foreach diode $diodes {
      lappend removed [$diode getName]
      odb::dbInst_destroy $diode
    }
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [[$iterm getNet] getName]
          lappend old_nets [[$iterm getNet] getName]
        }
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

set removed {}
sweep $old_nets
utl::info FLW 967 "[llength $removed] cells without loads removed."

# First places
# Each new cell starts at the centre of the pins it connects to, new cells'
# places being refined over a few rounds, so that chains of new gates spread
# between their fixed ends.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_points {net skip places} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[dict exists $places $inst]} {
      lappend points [dict get $places $inst]
    } elseif {[$inst isPlaced]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc spread {cells places fixed} {
  for {set round 0} {$round < 30} {incr round} {
    foreach cell $cells {
      if {[dict exists $fixed $cell]} {
        continue
      }
      set points {}
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [[$iterm getNet] getSigType] ne "CLOCK"} {
          lappend points {*}[net_points [$iterm getNet] $cell $places]
        }
      }
      if {[llength $points]} {
        set x [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points])}]]
        set y [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points])}]]
        dict set places $cell [list $x $y]
      }
    }
  }
  return $places
}

set places [dict create]
set core [$block getCoreArea]
foreach cell $added {
  dict set places $cell [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
set places [spread $added $places {}]

# Clock leaves
# A leaf is a clock net that a tree buffer drives and whose sinks are all
# flops or dummy loads. Each new flop joins the nearest leaf of its own clock
# (below its clock gate, or below the root without a gate) that has fewer than
# ECO_LEAF_SINKS sinks, and is placed within ECO_LEAF_REACH of that leaf's
# registers.
proc is_tree_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_tree_buffer $inst]} {
        if {[[$inst findITerm X] getNet] ne "NULL"} {
          lappend queue [[$inst findITerm X] getNet]
        }
        incr others
      } elseif {[string match sg13g2_sdf* $master]} {
        incr flops
      } elseif {![string match clkload* [$inst getName]]} {
        incr others
      }
    }
    set driver [lindex [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {$iterm getInst} else continue}] 0]
    if {$flops && !$others && $driver ne "" && [is_tree_buffer $driver]} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc sink_count {net} {
  return [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
}

proc flop_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc nearest_leaf {leaves point} {
  set best ""
  foreach net $leaves {
    if {[sink_count $net] >= $::env(ECO_LEAF_SINKS)} {
      continue
    }
    lassign [flop_centre $net] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

set root [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set free_leaves [clock_leaves $root]
set reach [expr {$::env(ECO_LEAF_REACH) * $dbu}]
set fixed [dict create]
set hold_muxes {}
set leaf_of [dict create]
foreach name [lsort [dict keys $flops]] {
  set flop [dict get $flops $name]
  set clock [dict get $flop_clocks $name]
  set gate ""
  if {$clock eq $::env(CLOCK_PORT)} {
    set leaves $free_leaves
  } else {
    set gate [$block findInst $clock]
    if {$gate eq "NULL"} {
      utl::error FLW 968 "Clock gate $clock of $name is not in the database."
    }
    set leaves [clock_leaves [[$gate findITerm GCLK] getNet]]
  }
  set leaf [nearest_leaf $leaves [dict get $places $flop]]
  set data [[$flop findITerm D] getNet]
  if {$leaf eq "" && $gate ne "" && [string match u_output.* $name]} {
    # The output stage's gated leaves are full. Such a flop goes on an
    # ungated leaf and keeps its gate's enable in a hold mux, which
    # equivalence checking proves against the gated register.
    set leaf [nearest_leaf $free_leaves [dict get $places $flop]]
    set mux [add_cell $::env(ECO_HOLD_MUX) eco_hold_mux_[llength $hold_muxes]]
    lappend hold_muxes $mux
    set held [new_net eco_hold_net_[llength $hold_muxes]]
    [$flop findITerm D] disconnect
    [$mux findITerm A1] connect $data
    [$mux findITerm A0] connect [[$flop findITerm Q] getNet]
    [$mux findITerm S] connect [[$gate findITerm GATE] getNet]
    [$mux findITerm X] connect $held
    [$flop findITerm D] connect $held
    dict set places $mux [dict get $places $flop]
    utl::warn FLW 969 "$name: no room on the leaves of $clock, placed on an ungated leaf with a hold mux."
  }
  if {$leaf eq ""} {
    utl::error FLW 970 "$name: no clock leaf of $clock has room."
  }
  # The leaf's centre is taken before the flop joins it. Counted with the
  # flop, which still stands at the origin, it drew a leaf of one register
  # halfway there, 600 um from its buffer.
  lassign [flop_centre $leaf] leaf_x leaf_y
  [$flop findITerm CLK] connect $leaf
  dict set leaf_of $name [$leaf getName]
  lassign [dict get $places $flop] x y
  set x [expr {$leaf_x + max(-$reach, min($reach, $x - $leaf_x))}]
  set y [expr {$leaf_y + max(-$reach, min($reach, $y - $leaf_y))}]
  dict set places $flop [list $x $y]
  dict set fixed $flop 1
  utl::info FLW 971 "$name joins clock leaf [$leaf getName] ([sink_count $leaf] sinks)."
}

# Spare flops
# A free spare flop within ECO_SPARE_FLOP_REACH of a new flop's place takes
# its place: the spare leaves its scan chain and root leaf, takes the new
# flop's leaf, data and output, and its name, and the new cell is not built.
# A spare is taken only from a root leaf that keeps another sink, so that no
# tree buffer is left without a load. Each spare saves a flop (63.5 um2) and
# its reset tie, which keeps the B stepping within the area goal on the
# base with spares.
proc free_spare_flops {} {
  global block
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_flop\d$} [$inst getName]]} {
      continue
    }
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$data eq "NULL" || $output eq "NULL" || $clock eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
      continue
    }
    set tied 0
    foreach pin [$data getITerms] {
      if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied && ![llength [$output getBTerms]] && [sink_count $clock] >= 2} {
      lappend spares $inst
    }
  }
  return $spares
}

set spare_reach [expr {$::env(ECO_SPARE_FLOP_REACH) * $dbu}]
set spare_flops {}
foreach name [lsort [dict keys $flops]] {
  set flop [dict get $flops $name]
  lassign [dict get $places $flop] x y
  set best ""
  foreach spare [free_spare_flops] {
    lassign [inst_centre $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $spare_reach && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $spare]
    }
  }
  if {$best eq ""} {
    continue
  }
  lassign $best distance spare

  # Out of its chain: the loads of its output take its scan input
  set chain_net [[$spare findITerm Q] getNet]
  foreach pin [$chain_net getITerms] {
    if {[$pin isInputSignal]} {
      reconnect $pin [[$spare findITerm SCD] getNet]
    }
  }
  foreach pin {Q SCD D CLK} {
    set iterm [$spare findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
  }

  # Into the new flop's place
  foreach pin {D CLK Q} {
    set net [[$flop findITerm $pin] getNet]
    [$flop findITerm $pin] disconnect
    [$spare findITerm $pin] connect $net
  }
  set spare_name [$spare getName]
  set added [lsearch -all -inline -not -exact $added $flop]
  dict unset places $flop
  dict unset fixed $flop
  odb::dbInst_destroy $flop
  $spare rename $name
  dict set flops $name $spare
  dict set places $spare [inst_centre $spare]
  dict set fixed $spare 1
  lappend spare_flops $spare_name
  utl::info FLW 926 [format "%s is built from %s, %.1f um from its place." $name $spare_name [expr {$distance / double($dbu)}]]
}
utl::info FLW 927 "[llength $spare_flops] of [dict size $flops] new flops built from spare flops."
set places [spread $added $places $fixed]

# Reset pins
# The flops have a synchronous reset, so RESET_B is tied high as on the
# base's flops: to the nearest tie cell with room, or to a new one.
proc tie_high_near {point} {
  global block dbu
  set best ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
      continue
    }
    set net [[$inst findITerm L_HI] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > $::env(ECO_TIE_LOADS)} {
      continue
    }
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < 20 * $dbu && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

foreach name [lsort [dict keys $flops]] {
  set flop [dict get $flops $name]
  if {[[$flop findITerm RESET_B] getNet] ne "NULL"} {
    continue
  }
  set net [tie_high_near [dict get $places $flop]]
  if {$net eq ""} {
    set tie [add_cell $::env(ECO_TIE) eco_reset_tie_[llength $added]]
    set net [new_net eco_reset_tie_net_[llength $added]]
    [$tie findITerm L_HI] connect $net
    dict set places $tie [dict get $places $flop]
  }
  [$flop findITerm RESET_B] connect $net
}

# Scan
# Each new flop goes into the chain link ahead of the nearest base flop: it
# takes that flop's scan input and enable net, and feeds its scan input.
proc inst_distance {inst point} {
  lassign [inst_centre $inst] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc link_before {flop next} {
  [$flop findITerm SCD] disconnect
  [$flop findITerm SCD] connect [[$next findITerm SCD] getNet]
  if {[[$flop findITerm SCE] getNet] eq "NULL"} {
    [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
  }
  reconnect [$next findITerm SCD] [[$flop findITerm Q] getNet]
}

foreach name [lsort [dict keys $flops]] {
  set flop [dict get $flops $name]
  set best ""
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $flops [$inst getName]]} {
      set distance [inst_distance $inst [dict get $places $flop]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
  }
  link_before $flop [lindex $best 1]
}

# Chains from scan_in to scan_out, through buffers and delay cells. Each
# link is a flop and the scan input of the next one, or for the last flop
# the first pin on its way to scan_out.
proc trace_chain {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flop ""
  set links {}
  while 1 {
    set queue [list [list $net ""]]
    set next ""
    set forward ""
    while {[llength $queue] && $next eq ""} {
      lassign [lindex $queue 0] current first
      set queue [lrange $queue 1 end]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          lappend links [list $flop $first]
          return $links
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set path [expr {$first eq "" ? $iterm : $first}]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next $inst
          set forward $iterm
          break
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [list [$output getNet] $path]
            }
          }
        }
      }
    }
    if {$next eq "" || [llength $links] > 100000} {
      utl::error FLW 972 "Scan chain $chain is broken after [llength $links] flops."
    }
    if {$flop ne ""} {
      lappend links [list $flop $forward]
    }
    set flop $next
    set net [[$flop findITerm Q] getNet]
  }
}

# Balance
# The chains must stay within one flop of each other, so surplus flops move
# down the chains in turn, each to the nearest flop of the next chain. The
# flops stay in place and only their scan nets change. A flop leaves its
# chain by its successor's scan input taking the flop's own scan input net:
# the pin after the flop's output can be a buffer that also drives logic.
# Delay cells left without a load are swept afterwards.
proc move_flops {from to count} {
  set source [trace_chain $from]
  set targets [lmap link [trace_chain $to] {list {*}[inst_centre [lindex $link 0]] [lindex $link 0]}]
  set pairs {}
  foreach link [lrange $source 0 end-1] {
    lassign $link flop forward
    lassign [inst_centre $flop] x y
    set best ""
    foreach target $targets {
      lassign $target other_x other_y other
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other]
      }
    }
    lappend pairs [list {*}$best $flop]
  }
  foreach pair [lrange [lsort -integer -index 0 $pairs] 0 [expr {$count - 1}]] {
    lassign $pair distance target flop
    foreach link [trace_chain $from] {
      if {[lindex $link 0] eq $flop} {
        reconnect [lindex $link 1] [[$flop findITerm SCD] getNet]
        break
      }
    }
    link_before $flop $target
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set lengths [lmap chain [lsearch -all [lrepeat $chains x] x] {llength [trace_chain $chain]}]
set total [tcl::mathop::+ {*}$lengths]
set transfers 0
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  set target [expr {$total / $chains + ($chain < $total % $chains)}]
  set surplus [expr {[llength [trace_chain $chain]] - $target}]
  if {$surplus > 0} {
    move_flops $chain [expr {$chain + 1}] $surplus
  } elseif {$surplus < 0} {
    move_flops [expr {$chain + 1}] $chain [expr {-$surplus}]
  }
  incr transfers [expr {abs($surplus)}]
}
sweep $old_nets

set chain_of [dict create]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set links [trace_chain $chain]
  lappend lengths [llength $links]
  foreach link $links {
    dict set chain_of [[lindex $link 0] getName] $chain
  }
}
if {[dict size $chain_of] != $total} {
  utl::error FLW 977 "[dict size $chain_of] flops on the chains, $total expected."
}
utl::info FLW 973 "Scan chains of [join $lengths {, }] flops after $transfers flops moved between chains."

# Placement
# Unchanged cells are LOCKED, so that detailed placement moves only the new
# cells, and set PLACED again afterwards.
foreach cell $added {
  lassign [dict get $places $cell] x y
  set master [$cell getMaster]
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
}

proc legalize {} {
  global block before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# Wire estimate for new and changed nets
# Their SPEF parasitics are missing or stale until routing, so each gets
# the capacitance of its pins' half perimeter.
proc changed_nets {} {
  global block before
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc estimate_wires {nets} {
  global dbu
  foreach net [dict values $nets] {
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    set points [net_points $net "" {}]
    if {[llength $points] < 2} {
      continue
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set_load [expr {$length * $::env(ECO_WIRE_CAP)}] [get_nets [$net getName]]
  }
}
estimate_wires [changed_nets]
report_state patched

# Hold, then setup
# The hold margin stays below the base's own worst hold slack, so that only
# paths through the new logic are repaired and the base's paths are left as
# signed off.
set hold_margin [expr {max(0.0, min($::env(REPAIR_HOLD_MARGIN), $base_hold - 0.005))}]
repair_timing -hold -hold_margin $hold_margin -verbose
if {[worst_slack -corner slow -max] < 0} {
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_iterations 50 -verbose
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
  }
}
legalize
check_placement -verbose
estimate_wires [changed_nets]
report_state repaired

# Counts
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
set added_count [llength $added]
set summary [open $eco_dir/eco_summary.txt w]
puts $summary "cells_added $added_count"
puts $summary "cells_removed [llength $removed]"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "spare_flops_used [llength $spare_flops] $spare_flops"
puts $summary "hold_margin $hold_margin"
foreach name [lsort [dict keys $flops]] {
  puts $summary "flop $name leaf [dict get $leaf_of $name] chain [dict get $chain_of $name]"
}
puts $summary "chains $lengths"
puts $summary "removed [lsort $removed]"
utl::info FLW 974 "$added_count cells added, [llength $removed] removed, $resized resized, $moved moved."
if {$added_count + $moved > $::env(ECO_CELL_BUDGET)} {
  close $summary
  utl::error FLW 975 "[expr {$added_count + $moved}] cells added or moved, over the budget of $::env(ECO_CELL_BUDGET)."
}

# Wires of the touched nets
set touched [changed_nets]
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "nets_rerouted [dict size $touched]"
close $summary
utl::info FLW 976 "[dict size $touched] nets routed again."
global_route -end_incremental

# Detailed route and antennas
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $eco_dir/antenna_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $eco_dir/antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT_DB)
