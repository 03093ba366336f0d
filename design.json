{
  "top": "csl",
  "files": [
    "rtl/csl_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/cos_rom.sv",
    "rtl/inv_sine_rom.sv",
    "rtl/seg_in.sv",
    "rtl/seg_fit.sv",
    "rtl/map_link.sv",
    "rtl/cand_accum.sv",
    "rtl/refit_drain.sv",
    "rtl/refit_engine.sv",
    "rtl/trk_out.sv",
    "rtl/ahb_regs.sv",
    "rtl/cdc_cfg.sv",
    "rtl/cdc_stat.sv",
    "rtl/csl.sv"
  ],
  "inc": [],
  "defines": ["FUNCTIONAL"],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.861, "target_ns": 7.861},
    {"port": "fabric_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "csl_tb",
    "files": ["model/csl_model_pkg.sv", "tb/csl_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=candidates",
      "+test=tag0",
      "+test=limits",
      "+test=backpressure",
      "+test=config",
      "+test=ahb",
      "+test=resets",
      "+test=table_full",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csl_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
