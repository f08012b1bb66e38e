# Scan chains and a clock tree on the four-entry sorter

set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $build/sorter_synth.v
link_design jal_sorter
create_clock -name clk -period 10.0 [get_ports clk]

# Floorplan and placement
initialize_floorplan -utilization 30 -aspect_ratio 1.0 -core_space 10.0 -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
scan_replace
global_placement -density 0.5

# Eight chains on the ports that jalousie uses
set_dft_config -max_chains 8 -max_length 14 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
report_dft_plan
execute_dft_plan
place_pins -hor_layers Metal3 -ver_layers Metal2
detailed_placement

# Clock tree
# The tree's buffers put the flops a few delta cycles apart in a zero-delay
# simulation, as in the final netlist.
set_wire_rc -clock -layer Metal3
set_wire_rc -signal -layer Metal3
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4} -root_buf sg13g2_buf_4 -sink_clustering_enable
write_verilog $build/sorter_stitched.v

# Broken copy
# The second flop of chain 3 loses its scan input, so the chain stops there.
proc scan_load {net} {
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SCD"} {
      return $pin
    }
  }
  error "no scan input on net [$net getName]"
}

set block [ord::get_db_block]
set first [scan_load [[$block findBTerm {scan_in[3]}] getNet]]
set second [scan_load [[[$first getInst] findITerm Q] getNet]]
puts "scan input of [[$second getInst] getName] disconnected"
$second disconnect
write_verilog $build/sorter_broken.v
