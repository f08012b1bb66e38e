include = ["signoff/jalousie.limits.toml", "signoff/power_sources.toml"]
design = "eco/c-design.json"
name = "jalousie-c"
patience = 3

# The C stepping's block: the patched RTL resynthesised, and the B stepping's
# final database changed to it in metal alone
[vars]
c_build = "build/c"
b_build = "build/eco"

[files]
synth = "$c_build/synth/results/ihp-sg13g2/jalousie/base/1_2_yosys.v"
odb = "$c_build/layout/results/ihp-sg13g2/jalousie/base/6_final.odb"
gds = "$c_build/layout/results/ihp-sg13g2/jalousie/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/jalousie.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jalousie.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en only selects the shift path"

# Metal only
[frozen]
start = "$b_build/layout/results/ihp-sg13g2/jalousie/base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_064_flop1", "spare_067_flop0", "spare_067_flop1", "spare_069_flop1", "spare_071_flop0",
  "spare_072_flop0", "spare_072_flop1", "spare_074_flop0", "spare_074_flop1", "spare_075_flop0", "spare_075_flop1", "spare_077_flop0", "spare_078_flop0", "spare_082_flop1"]
reason = "the C stepping is a metal-only change of the B stepping's final database, so its cells, places and clock tree stay as they are; the fourteen spare flops named here move from the root leaves to existing leaves of the banks they extend, as the B stepping's new flops join existing leaves. A fifteenth stays on its root leaf behind a hold MUX2, so its clock does not change"

[[goal]]
figure = "metal_only_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# The base's own goals hold for every shipped revision. The drop is the
# block's share of the 36 mV budget per rail.
[[goal]]
figure = "ir_drop_mv"
max = 12

[[goal]]
figure = "power_mw"
max = 145

[[goal]]
figure = "cell_area_um2"
max = 1000000

# Ports outside the locked limits, as for the base
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "s_axis_tready"
modes = ["shift"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_tready"
modes = ["shift"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

# Bits 6:4 carry hold_remaining in the C stepping
[[allow]]
what = "constant_output"
names = ["m_axis_tuser[7]", "m_axis_tuser[30]", "m_axis_tuser[31]"]
reason = "reserved bits of the ramp status word, zero by the interface specification"

[decks]
extra_rules = false
