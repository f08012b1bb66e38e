include = ["signoff/jalousie.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/results/ihp-sg13g2/jalousie/base/1_2_yosys.v"
odb = "$flow_build/results/ihp-sg13g2/jalousie/base/6_final.odb"
gds = "$flow_build/results/ihp-sg13g2/jalousie/base/6_final.gds"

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

# Ports outside the locked limits
# The stream ports keep their functional budgets in shift mode, where the SDC
# sets them too, and the clock port is driven like every other input.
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

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[4]", "m_axis_tuser[5]", "m_axis_tuser[6]", "m_axis_tuser[7]", "m_axis_tuser[30]", "m_axis_tuser[31]"]
reason = "reserved bits of the ramp status word, zero by the interface specification"

# The block's share of the 36 mV static drop budget per rail. The SoC's grid
# down to the feed points takes the rest.
[[goal]]
figure = "ir_drop_mv"
max = 12

# Release 1.1: the planned clock tree and shared ties give back area and
# power (doc/plan.rst, Clock tree).
[[goal]]
figure = "power_mw"
max = 145

[[goal]]
figure = "cell_area_um2"
max = 1000000

[decks]
extra_rules = false
