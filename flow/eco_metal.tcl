# C stepping: a metal-only change on the B stepping's routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_DIR)/clock_procs.tcl
set_thread_count $::env(NUM_CORES)

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)

foreach corner {slow fast} {
  foreach path {max min} {
    utl::info FLW 990 [format "Before the change, %s %s: worst %.3f ns." $corner $path [worst_slack -corner $corner -$path]]
  }
}

# Incremental global routing starts before the first edit, or the new
# connections get no guides. Fillers stay: they are part of the base layers.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
# The touched nets get guides on Metal2 to ECO_TOP_ROUTING_LAYER only. The
# detailed router then takes the full range back, since it checks every
# net's guides against it and the untouched nets keep theirs on Metal5
# (DRT-0155).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_ROUTING_LAYER)
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Registers and gates by their RTL names
# Instance names carry escaped brackets and the flop type that synthesis
# gave them (u_gate.hold_count_q\[2\]$_SDFFE_PP0P_).
set ::by_name [dict create]
foreach inst [$block getInsts] {
  regsub {\$.*$} [string map {\\ ""} [$inst getName]] "" name
  dict set ::by_name $name $inst
}

proc register {name} {
  if {![dict exists $::by_name $name]} {
    utl::error FLW 980 "No cell named $name."
  }
  return [dict get $::by_name $name]
}

proc pin_net {name pin} {
  set net [[[register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 981 "$name/$pin is not connected."
  }
  return $net
}

# Enable of the clock gate above a register
# The register's clock is followed up through the tree's buffers and pads to
# the gate, whose GATE input is the bank's capture enable.
proc clock_gate {net} {
  while {true} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc gate_enable {prefix} {
  set gate [clock_gate [[[lindex [bank $prefix] 0] findITerm CLK] getNet]]
  if {$gate eq ""} {
    utl::error FLW 982 "$prefix has no clock gate above it."
  }
  return [[$gate findITerm GATE] getNet]
}

# Registers of a bank, by the start of their names
proc bank {prefix} {
  set members {}
  dict for {name inst} $::by_name {
    if {[string first $prefix $name] == 0 && [$inst findITerm CLK] ne "NULL"} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 983 "No register's name starts with $prefix."
  }
  return $members
}

# Centre of a bank, in database units
proc bank_centre {prefix} {
  set points [lmap inst [bank $prefix] {$inst getLocation}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}

# Free spares
# A spare is free while every signal input is tied, or open for a diode, and
# its outputs drive nothing. Kinds follow the cluster's cell names
# (spare_017_mux1 is a mux).
proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set ::pool [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_([a-z]+)\d$} [$inst getName] match kind]} {
    continue
  }
  set free 1
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isInputSignal] && $kind eq "diode"} {
      if {$net ne "NULL"} {
        set free 0
      }
    } elseif {[$pin isInputSignal] && $kind ne "flop"} {
      if {![tied $net]} {
        set free 0
      }
    }
    if {[$pin isOutputSignal] && $net ne "NULL" && $kind ne "flop" && [llength [$net getITerms]] > 1} {
      set free 0
    }
  }
  if {$kind eq "flop" && ![tied [[$inst findITerm D] getNet]]} {
    set free 0
  }
  if {$free} {
    dict lappend ::pool $kind $inst
  }
}
# Spares whose nets reach above the ECO's layers
# A net that loses or gains a pin is routed again, so a tie net or clock
# leaf with a wire on Metal5 changes that mask even when it comes back lower.
# In run 30 two shared tie nets did so, and Metal5 and Via4 changed for
# them alone. Such a spare counts ECO_HIGH_NET_PENALTY um further away.
set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_ROUTING_LAYER)] getRoutingLevel]
set ::high_nets [dict create]
proc reaches_high {net} {
  global top_level
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $::high_nets [$net getName]]} {
    return [dict get $::high_nets [$net getName]]
  }
  set high 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set high 1
        break
      }
    }
  }
  dict set ::high_nets [$net getName] $high
  return $high
}

set ::penalty [dict create]
dict for {kind spares} $::pool {
  foreach inst $spares {
    set high 0
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] ni {POWER GROUND} && [reaches_high [$pin getNet]]} {
        set high 1
      }
    }
    dict set ::penalty [$inst getName] [expr {$high ? $::env(ECO_HIGH_NET_PENALTY) * $::dbu : 0}]
  }
}
utl::info FLW 906 "[llength [lsearch -all [dict values $::penalty] {[1-9]*}]] free spares touch a net above $::env(ECO_TOP_ROUTING_LAYER)."

utl::info FLW 984 "Free spares: [join [lmap kind [lsort [dict keys $::pool]] {format %s=%d $kind [llength [dict get $::pool $kind]]}] {, }]."

proc nearest_spare {kind point} {
  lassign $point x y
  set best ""
  set best_distance 0
  if {[dict exists $::pool $kind]} {
    foreach inst [dict get $::pool $kind] {
      lassign [$inst getLocation] spare_x spare_y
      set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
      set cost [expr {$distance + [dict get $::penalty [$inst getName]]}]
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_distance $distance
        set best_cost $cost
      }
    }
  }
  return [list $best [expr {$best_distance / $::dbu}]]
}

proc take_spare {kind point} {
  lassign [nearest_spare $kind $point] best distance
  if {$best eq ""} {
    utl::error FLW 985 "No free spare $kind left."
  }
  dict set ::pool $kind [lsearch -all -inline -not -exact [dict get $::pool $kind] $best]
  lappend ::used [list [$best getName] [format %.1f $distance]]
  return $best
}

# Connections
# odb refuses every change to a dont_touch cell's pins, so the flag is
# lifted for the change and set again. Each net that gains or loses a pin is
# routed again.
set ::touched [dict create]
set ::used {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc wire {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}

set ::net_index 0
proc output_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net ne "NULL"} {
    return $net
  }
  set net [odb::dbNet_create [ord::get_db_block] "eco_c_net_$::net_index"]
  incr ::net_index
  wire $inst $pin $net
  return $net
}

proc location {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc midpoint {first second} {
  return [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] [expr {([lindex $first 1] + [lindex $second 1]) / 2}]]
}

# Existing nets that the change reads
# Each net is read where it has the most setup slack: the net itself or a
# copy of it behind the buffers that already split its loads. One spare
# buffer, the nearest to that copy's pins, takes all the new loads, so that
# the copy sees one small pin more. In run 28 the head multiplexers hung
# straight on read_slot_q, and then on spare buffers beside its driver, and
# the block's worst path through it lost 1.3 and then 0.37 ns.
proc driver_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc copies {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$current getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
          || [string match spare_* [$inst getName]]} {
        continue
      }
      set copy [[$inst findITerm X] getNet]
      if {$copy ne "NULL" && [lsearch -exact $found $copy] < 0} {
        lappend found $copy
        lappend queue $copy
      }
    }
  }
  return $found
}

proc net_slack {net} {
  set driver [driver_pin $net]
  if {$driver eq ""} {
    return 1e30
  }
  set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

proc nearest_pin {net point} {
  lassign $point x y
  set best ""
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$found && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $pin_x $pin_y]
    }
  }
  return $best
}

set ::taps [dict create]
proc tap {net point} {
  if {[dict exists $::taps [$net getName]]} {
    return [dict get $::taps [$net getName]]
  }
  set candidates [lmap copy [copies $net] {list [net_slack $copy] $copy}]
  set most [tcl::mathfunc::max {*}[lmap candidate $candidates {lindex $candidate 0}]]
  set best ""
  foreach candidate $candidates {
    lassign $candidate slack copy
    if {$slack < $most - $::env(ECO_TAP_SLACK_BAND)} {
      continue
    }
    set near [nearest_pin $copy $point]
    if {$near ne "" && ($best eq "" || [lindex $near 0] < [lindex $best 0])} {
      set best [list [lindex $near 0] $copy $slack]
    }
  }
  if {$best eq ""} {
    set copy $net
    set slack [net_slack $net]
  } else {
    lassign $best distance copy slack
  }
  set buffer ""
  foreach spare [dict get $::pool buf] {
    lassign [$spare getLocation] spare_x spare_y
    set near [nearest_pin $copy [list $spare_x $spare_y]]
    if {$near eq ""} {
      continue
    }
    set cost [expr {[lindex $near 0] + [dict get $::penalty [$spare getName]]}]
    if {$buffer eq "" || $cost < [lindex $buffer 0]} {
      set buffer [list $cost [lrange $near 1 2]]
    }
  }
  if {$buffer eq ""} {
    utl::error FLW 979 "No free spare buffer for [$net getName]."
  }
  set buffer [take_spare buf [lindex $buffer 1]]
  wire $buffer A $copy
  set output [output_of $buffer X]
  utl::info FLW 978 [format "%s read on %s (setup slack %.3f ns) through %s." \
    [$net getName] [$copy getName] $slack [$buffer getName]]
  dict set ::taps [$net getName] $output
  return $output
}

# AND of two nets, from a spare AND2, or a NAND2 and an inverter of the same
# kind of cluster where no AND2 is left near
proc and_gate {first second point} {
  lassign [nearest_spare and $point] gate distance
  if {$gate ne "" && $distance <= $::env(ECO_SPARE_REACH)} {
    set gate [take_spare and $point]
    wire $gate A $first
    wire $gate B $second
    return [output_of $gate X]
  }
  set gate [take_spare nand $point]
  wire $gate A $first
  wire $gate B $second
  set inverter [take_spare inv [$gate getLocation]]
  wire $inverter A [output_of $gate Y]
  return [output_of $inverter Y]
}

# Register of a gated bank
# A spare flop joins one of the bank's own gated leaves that has room, so
# that it needs no enable: its clock pin moves from the root leaf it stood
# on to that leaf, as the B stepping's new flops join existing leaves. In
# run 28 each such flop took a hold MUX2 on the bank's enable instead, and
# the pass gate's enable, tapped for them, lay on the block's worst path.
# A leaf takes one spare flop at most, from within ECO_LEAF_JOIN_REACH of its
# registers: its buffer cannot be resized, and a 150 um stub of about 30 fF
# would take a sg13g2_buf_2 leaf past the clock-pin slew limit. Where no
# leaf qualifies, the flop stays on its root leaf behind a hold MUX2.
proc bank_leaves {prefix} {
  set members [bank $prefix]
  set gate [clock_gate [[[lindex $members 0] findITerm CLK] getNet]]
  if {$gate eq ""} {
    utl::error FLW 982 "$prefix has no clock gate above it."
  }
  set leaves [dict create]
  foreach inst $members {
    set net [[$inst findITerm CLK] getNet]
    if {[clock_gate $net] eq $gate} {
      dict set leaves [$net getName] $net
    }
  }
  return [dict values $leaves]
}

# A spare flop leaves its root leaf only where another sink stays on it, or
# the leaf's buffers would drop out of the tree: in the first trial of run
# 30 sign-off's frozen check found seven tree cells gone that way.
proc nearest_movable_flop {point} {
  lassign $point x y
  set best ""
  foreach inst [dict get $::pool flop] {
    if {[llength [clock_sinks [[$inst findITerm CLK] getNet]]] < 2} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    set cost [expr {$distance + [dict get $::penalty [$inst getName]]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst $distance]
    }
  }
  if {$best eq ""} {
    return [list "" 0]
  }
  return [list [lindex $best 1] [expr {[lindex $best 2] / $::dbu}]]
}

set ::joined_leaves [dict create]
proc banked_register {data prefix} {
  set best ""
  foreach leaf [bank_leaves $prefix] {
    set sinks [clock_sinks $leaf]
    if {[llength $sinks] >= $::env(ECO_LEAF_SINKS) || [dict exists $::joined_leaves [$leaf getName]]} {
      continue
    }
    lassign [nearest_movable_flop [pin_centre $sinks]] flop distance
    if {[reaches_high $leaf]} {
      continue
    }
    if {$flop ne "" && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $leaf $flop]
    }
  }
  if {$best eq "" || [lindex $best 0] > $::env(ECO_LEAF_JOIN_REACH)} {
    utl::warn FLW 904 "$prefix: no free spare flop within reach of a leaf with room, held by a MUX2 on the bank's enable."
    return [held_register $data [tap [gate_enable $prefix] [bank_centre $prefix]] [bank_centre $prefix]]
  }
  lassign $best distance leaf flop
  dict set ::pool flop [lsearch -all -inline -not -exact [dict get $::pool flop] $flop]
  lappend ::used [list [$flop getName] [format %.1f $distance]]
  wire $flop CLK $leaf
  dict set ::joined_leaves [$leaf getName] 1
  wire $flop D $data
  utl::info FLW 905 [format "%s joins leaf %s of %s, %.1f um from its registers." \
    [$flop getName] [$leaf getName] $prefix $distance]
  return [output_of $flop Q]
}

proc held_register {data enable point} {
  set flop [take_spare flop $point]
  set hold [take_spare mux [$flop getLocation]]
  set value [output_of $flop Q]
  wire $hold A0 $value
  wire $hold A1 $data
  wire $hold S $enable
  wire $flop D [output_of $hold X]
  return $value
}

proc mux {low high select point} {
  set gate [take_spare mux $point]
  wire $gate A0 $low
  wire $gate A1 $high
  wire $gate S $select
  return [output_of $gate X]
}

# Hold count at the decision
# The D pins of hold_count_q, acquired_q and relearn_carry_q carry H,
# acquired and the carried relearn as they will stand after the decision.
set gate_centre [bank_centre u_gate.hold_count_q]
set relearn_next [pin_net u_gate.relearn_carry_q D]
set relearn_low [take_spare inv [location $relearn_next]]
wire $relearn_low A [tap $relearn_next [location $relearn_next]]
set keep [and_gate [tap [pin_net u_gate.acquired_q D] $gate_centre] [output_of $relearn_low Y] $gate_centre]
set field {}
for {set bit 0} {$bit < 3} {incr bit} {
  set hold_next [pin_net u_gate.hold_count_q\[$bit\] D]
  lappend field [and_gate [tap $hold_next [location $hold_next]] $keep [location $hold_next]]
}

# Result slots
set slot_values [dict create]
for {set slot 0} {$slot < 3} {incr slot} {
  for {set bit 0} {$bit < 3} {incr bit} {
    dict set slot_values $slot $bit [banked_register [lindex $field $bit] u_gate.g_slot\[$slot\].result_q\[]
  }
}

# Head slot, one read_slot_q bit at a time
# The multiplexers stand by the pass record, which reads them.
set pass_centre [bank_centre u_output.pass_q\[]
set select_low [tap [pin_net u_gate.read_slot_q\[0\] Q] $pass_centre]
set select_high [tap [pin_net u_gate.read_slot_q\[1\] Q] $pass_centre]
set head {}
for {set bit 0} {$bit < 3} {incr bit} {
  set first [dict get $slot_values 0 $bit]
  set low [mux $first [dict get $slot_values 1 $bit] $select_low $pass_centre]
  lappend head [mux $low [dict get $slot_values 2 $bit] $select_high $pass_centre]
}

# Pass record and status register
set status {}
for {set bit 0} {$bit < 3} {incr bit} {
  set pass [banked_register [lindex $head $bit] u_output.pass_q\[]
  lappend status [banked_register $pass u_output.status_q\[]
}

# Port bits
# m_axis_tuser[6:4] lose their ties and take the status bits while
# m_axis_tlast is high, through a spare buffer at each pin.
set last_net [[$block findBTerm m_axis_tlast] getNet]
set last [tap $last_net [location $last_net]]
for {set bit 0} {$bit < 3} {incr bit} {
  set port [$block findBTerm "m_axis_tuser\[[expr {$bit + 4}]\]"]
  set box [[lindex [$port getBPins] 0] getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set value [and_gate $last [lindex $status $bit] $pin]
  set driver [take_spare buf $pin]
  wire $driver A $value
  touch [$port getNet]
  $port disconnect
  $port connect [output_of $driver X]
}

# Metal only
# Every cell must stand where it stood, at its size.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 986 "Cells added, moved or resized: [lrange $changed 0 9]."
}

set summary [open $eco_dir/eco_summary.txt w]
foreach entry $::used {
  puts $summary "spare [lindex $entry 0] [lindex $entry 1] um"
}
puts $summary "spares_used [llength $::used]"
puts $summary "nets_rerouted [dict size $::touched]"
puts $summary "nets [lsort [dict keys $::touched]]"
close $summary
utl::info FLW 987 "[llength $::used] spares used, [dict size $::touched] nets routed again."

# Routing of the touched nets
foreach net [dict values $::touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas
# A net that breaks the rule gets the free spare diode nearest its first
# failing pin, wired in metal, since a new diode would be a new cell. Nets
# and pins come from the checker's report.
for {set round 0} {$round < 3} {incr round} {
  set report $eco_dir/antennas_$round.log
  if {[check_antennas -report_file $report] == 0} {
    break
  }
  set stream [open $report]
  set pins [dict create]
  set name ""
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*Net:\s*(\S+)} $line match name]} {
      continue
    }
    if {$name ne "" && ![dict exists $pins $name] && [regexp {^\s*Pin:\s*(\S+)/(\S+)} $line match inst_name pin_name]} {
      dict set pins $name [list $inst_name $pin_name]
    }
  }
  close $stream
  if {[dict size $pins] == 0} {
    utl::error FLW 988 "Antenna violations found, but no net read from $report."
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_ROUTING_LAYER)
  global_route -start_incremental
  dict for {name pin} $pins {
    set net [$block findNet $name]
    set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
    lassign [$iterm getAvgXY] found x y
    set diode [take_spare diode [list $x $y]]
    wire $diode A $net
    odb::dbWire_destroy [$net getWire]
    utl::info FLW 989 "[$diode getName] joins $name beside [join $pin /]."
  }
  global_route -end_incremental
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $eco_dir/antenna_drc_$round.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $eco_dir/antennas.log
write_db $::env(ECO_OUTPUT_DB)
