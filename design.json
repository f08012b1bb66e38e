{
  "top": "jalousie",
  "files": [
    "rtl/jal_pkg.sv",
    "rtl/jal_clock_gate.sv",
    "rtl/jal_sram_sp.sv",
    "rtl/jal_sram_tp.sv",
    "rtl/jal_input.sv",
    "rtl/jal_magnitude.sv",
    "rtl/jal_sorter.sv",
    "rtl/jal_gate.sv",
    "rtl/jal_ramp_buffer.sv",
    "rtl/jal_reference.sv",
    "rtl/jal_gain.sv",
    "rtl/jal_scaler.sv",
    "rtl/jal_output.sv",
    "rtl/jalousie.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.27, "target_ns": 7.27}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "jalousie_tb",
    "files": ["tb/jalousie_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=stalls",
      "+test=config",
      "+test=startup",
      "+test=quadrants",
      "+test=lengths",
      "+test=edges",
      "+test=relearn",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jalousie_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/jalousie.sdc"]},
  "goal": {"figure": "bench_cycles_per_ramp", "claimed": 256},
  "lineage": {"kind": "own", "documents": []}
}
