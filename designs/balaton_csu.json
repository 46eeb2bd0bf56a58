{
  "top": "balaton_csu",
  "files": [
    "rtl/csu_pkg.sv",
    "rtl/csu_clock_gate.sv",
    "rtl/csu_sync.sv",
    "rtl/csu_sram_256x64.sv",
    "rtl/csu_sram_128x64.sv",
    "rtl/csu_engine_regs.sv",
    "rtl/csu_ingest.sv",
    "rtl/csu_projection.sv",
    "rtl/csu_template_addr.sv",
    "rtl/csu_correlator.sv",
    "rtl/csu_solver.sv",
    "rtl/csu_tracker.sv",
    "rtl/csu_result.sv",
    "rtl/csu_engine.sv",
    "rtl/csu_reset_ctrl.sv",
    "rtl/csu_ingress.sv",
    "rtl/csu_distributor.sv",
    "rtl/csu_config_decoder.sv",
    "rtl/csu_merger.sv",
    "rtl/balaton_csu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "csu_tb",
    "files": ["tb/models/ICGx1_ASAP7_75t_L.sv", "tb/csu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=review_fit",
      "+test=small",
      "+test=errors",
      "+test=unconfigured",
      "+test=config",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=backpressure",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csu_model.py",
  "macros": [
    {"name": "csu_engine", "model": null},
    {"name": "fakeram_256x64", "model": "tb/models/fakeram_256x64.sv"},
    {"name": "fakeram7_128x64", "model": "tb/models/fakeram7_128x64.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/balaton_csu/setup.tcl", "sdc": ["constraints/balaton_csu_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
