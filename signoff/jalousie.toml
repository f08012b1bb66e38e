include = "signoff/jalousie.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/jalousie/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/jalousie/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jalousie/base/6_final.gds"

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
