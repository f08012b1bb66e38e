{
  "top": "jalousie",
  "files": [
    "build/c/rtl/jal_pkg.sv",
    "build/c/rtl/jal_clock_gate.sv",
    "build/c/rtl/jal_sram_sp.sv",
    "build/c/rtl/jal_sram_tp.sv",
    "build/c/rtl/jal_input.sv",
    "build/c/rtl/jal_magnitude.sv",
    "build/c/rtl/jal_sorter.sv",
    "build/c/rtl/jal_gate.sv",
    "build/c/rtl/jal_ramp_buffer.sv",
    "build/c/rtl/jal_reference.sv",
    "build/c/rtl/jal_gain.sv",
    "build/c/rtl/jal_scaler.sv",
    "build/c/rtl/jal_output.sv",
    "build/c/rtl/jalousie.sv"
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
      "+test=hold_workload",
      "+test=hold_config",
      "+test=hold_relearn",
      "+test=hold_reset",
      "+test=hold_random +seed=1",
      "+test=stalls",
      "+test=config",
      "+test=startup",
      "+test=quadrants",
      "+test=lengths",
      "+test=edges",
      "+test=relearn"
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
