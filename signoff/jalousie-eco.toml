include = ["signoff/jalousie.limits.toml", "signoff/power_sources.toml"]
design = "eco/design.json"
name = "jalousie-eco"
patience = 3

# The B stepping's block: the patched RTL resynthesised, and the signed-off
# base database changed to it by the ECO (make eco)
[vars]
eco_build = "build/eco"
base = "build/flow/repair/results/ihp-sg13g2/jalousie/base"

[files]
synth = "$eco_build/synth/results/ihp-sg13g2/jalousie/base/1_2_yosys.v"
odb = "$eco_build/layout/results/ihp-sg13g2/jalousie/base/6_final.odb"
gds = "$eco_build/layout/results/ihp-sg13g2/jalousie/base/6_final.gds"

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

# Metal and new cells only
# The macros, ports, placement and clock tree of the base stay as they are.
# The new flops join existing clock leaves, which changes those leaves'
# sinks. The names below are those of the ECO on this base, from its
# eco_summary.txt.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_gate.hold_ramps_q*", "u_gate.ramp_hold_q*", "u_gate.hold_count_q*", "u_gate.g_slot*.result_q[47]*",
  "u_output.status_q[0]*", "u_output.pass_q[77]*",
  "_139845_", "_152890_", "_152898_",
  "spare_016_flop0", "spare_016_flop1", "spare_017_flop1", "spare_028_flop0", "spare_028_flop1", "spare_069_flop0", "spare_071_flop1", "spare_073_flop0", "spare_077_flop1", "spare_095_flop1"]
reason = "the B stepping's new flops are sinks of existing clock leaves. Its ECO removes 3 cells whose loads it drives anew, and builds 10 new flops from the spare flops named here, which leave their root leaves and take the new flops' names"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 150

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

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[4]", "m_axis_tuser[5]", "m_axis_tuser[6]", "m_axis_tuser[7]", "m_axis_tuser[30]", "m_axis_tuser[31]"]
reason = "reserved bits of the ramp status word, zero by the interface specification"

[decks]
extra_rules = false
