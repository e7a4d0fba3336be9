{
  "top": "wce",
  "files": [
    "rtl/wce_pkg.sv",
    "rtl/wce_reset_sync.sv",
    "rtl/wce_clock_gate.sv",
    "rtl/wce_sram_cat.sv",
    "rtl/wce_sram_line.sv",
    "rtl/wce_sram_acc.sv",
    "rtl/wce_lite.sv",
    "rtl/wce_regs.sv",
    "rtl/wce_bridge.sv",
    "rtl/wce_mbist.sv",
    "rtl/wce_pred.sv",
    "rtl/wce_sched.sv",
    "rtl/wce_cut.sv",
    "rtl/wce_shift.sv",
    "rtl/wce_acc.sv",
    "rtl/wce_cent.sv",
    "rtl/wce_rev_tie.sv",
    "rtl/wce_core.sv",
    "rtl/wce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 9.708, "target_ns": 9.708},
    {"port": "lite_clk", "period_ns": 19.416, "target_ns": 19.416}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "wce_tb",
    "files": ["tb/wce_tb.sv"],
    "inc": [],
    "defines": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overlap",
      "+test=edges",
      "+test=tracking",
      "+test=backpressure",
      "+test=stream",
      "+test=registers",
      "+test=catalog",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=reset_both +seed=3",
      "+test=mbist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wce_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/wce_func.sdc"]},
  "goal": {"figure": "bench_beats_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
