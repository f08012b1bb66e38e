# Synthesis of a four-entry sorter for the scan check's own test

yosys -import

set project $::env(PROJECT_DIR)
set build $::env(BUILD_DIR)
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

read_liberty -lib $liberty
read_slang -G DEPTH=4 --top jal_sorter \
  $project/rtl/jal_pkg.sv $project/rtl/jal_clock_gate.sv $project/rtl/jal_sorter.sv
synth -top jal_sorter -flatten

# Scan ports as jalousie declares them, for the stitching to find
add -input scan_in 8
add -output scan_out 8
dfflibmap -liberty $liberty
abc -liberty $liberty
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
write_verilog -noattr $build/sorter_synth.v
