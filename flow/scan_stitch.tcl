# Scan chains by location (sourced from the PRE_CTS_TCL hook)

set block [ord::get_db_block]
set chains 8
set port_buffer sg13g2_buf_4

# Scan flops by position
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 901 "Only $total scan flops found."
}

# Chains as horizontal bands
# Each chain takes the next band of flops from north to south, one flop more
# for the first chains when the count does not divide. Within a band the chain
# snakes through an even number of lanes, so that it starts and ends on the
# west side, where its ports are.
set flops [lsort -integer -decreasing -index 1 $flops]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {$total / $chains + ($chain < $total % $chains)}]
  set band [lrange $flops $start [expr {$start + $count - 1}]]
  incr start $count

  set xs [lmap flop $band {lindex $flop 0}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [lindex $band 0 1] - [lindex $band end 1])}]
  set lanes [expr {2 * max(1, round(sqrt(double($count) * $height / (3.0 * $width)) / 2))}]

  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * $count / $lanes}]
    set last [expr {($lane + 1) * $count / $lanes - 1}]
    set row [lsort -integer -index 0 [lrange $band $first $last]]
    if {$lane % 2} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap flop $row {lindex $flop 2}]
  }
  lappend orders $order
}

# Port buffers
# The scan ports are tied or open in the netlist, so placement gave them no
# buffer. We add one at each port, and detailed placement legalizes it.
set master [[ord::get_db] findMaster $port_buffer]
set core_left [[$block getCoreArea] xMin]
proc port_y {port} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set removed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
  $buffer setLocation $core_left [port_y $scan_in]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous

  foreach flop [lindex $orders $chain] {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $previous
    }
  }

  # The RTL ties each scan_out low until the chains exist.
  set out_net [$scan_out getNet]
  if {$out_net ne "NULL"} {
    $scan_out disconnect
    foreach pin [$out_net getITerms] {
      set tie [$pin getInst]
      if {[[$tie getMaster] getName] eq "sg13g2_tielo" && [llength [$out_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        incr removed
      }
    }
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  $buffer setLocation $core_left [port_y $scan_out]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
}
set lengths [lmap order $orders {llength $order}]
utl::info FLW 902 "$total scan flops stitched into $chains chains of [join $lengths {, }] flops, $removed scan_out ties removed."

# Long scan nets
# The port nets and the few jumps between lanes are the only long new wires.
estimate_parasitics -placement
repair_design
