# Power grid (PDN_TCL)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which
# carry the block's supply pins. TopMetal2 belongs to the SoC.
# Each Metal5 strap lies in the middle of a row, clear of the rails: pdngen
# will not pass a rail's via stack to TopMetal1 through a Metal5 strap, and
# straps over the rails left them unconnected (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -spacing 2.18 -pitch 45.36 -offset 13.23
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' supplies are upright Metal4 stripes (VDD! low, VDDARRAY! high,
# VSS! full height). Metal5 straps every 22.68 um cross each of them at least
# twice, so R0 and MX are the only orientations served here.
define_pdn_grid -macro -name sram -voltage_domains CORE -orient {R0 MX} \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -halo {1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 22.68 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
