# Rows, keep-outs and density limits (TAPCELL_TCL)

# IHP has no tap cells. This step cuts the rows around the macros, which gives
# the macro halos, and we add our own keep-outs before the grid and placement.
lassign $::env(SRAM_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slice channels
# The rows between a ramp buffer's pins and its reference's pins hold that
# channel's SRAM registers, and later its hold buffers. A partial blockage
# caps their density ("An Effective Approach to Reduce the Standard Cell Local
# Utilization and Congestion Using TCL", section 3.1). The global placer
# applies it bin by bin, so one blockage per channel spreads the cells as
# evenly as the paper's split blockages do. Each is marked soft as well,
# because the detailed placer treats a blockage that is not soft as hard,
# whatever its density, and then cannot legalize the channel's cells.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match *_1P_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pin_edge [expr {double([$box yMin]) / $dbu}]
  set blockage [create_blockage -max_density $::env(CHANNEL_DENSITY) -region [list \
    [expr {double([$box xMin]) / $dbu}] [expr {$pin_edge - $::env(SLICE_CHANNEL) + $halo_y}] \
    [expr {double([$box xMax]) / $dbu}] [expr {$pin_edge - $halo_y}]]]
  $blockage setSoft
}
