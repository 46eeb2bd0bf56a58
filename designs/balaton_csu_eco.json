{
  "top": "balaton_csu",
  "files": [
    "build/eco/tree/rtl/csu_pkg.sv",
    "build/eco/tree/rtl/csu_clock_gate.sv",
    "build/eco/tree/rtl/csu_sync.sv",
    "build/eco/tree/rtl/csu_sram_256x64.sv",
    "build/eco/tree/rtl/csu_sram_128x64.sv",
    "build/eco/tree/rtl/csu_engine_regs.sv",
    "build/eco/tree/rtl/csu_ingest.sv",
    "build/eco/tree/rtl/csu_projection.sv",
    "build/eco/tree/rtl/csu_template_addr.sv",
    "build/eco/tree/rtl/csu_correlator.sv",
    "build/eco/tree/rtl/csu_solver.sv",
    "build/eco/tree/rtl/csu_tracker.sv",
    "build/eco/tree/rtl/csu_result.sv",
    "build/eco/tree/rtl/csu_engine.sv",
    "build/eco/tree/rtl/csu_reset_ctrl.sv",
    "build/eco/tree/rtl/csu_ingress.sv",
    "build/eco/tree/rtl/csu_distributor.sv",
    "build/eco/tree/rtl/csu_config_decoder.sv",
    "build/eco/tree/rtl/csu_merger.sv",
    "build/eco/tree/rtl/balaton_csu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "csu_tb",
    "files": ["build/eco/tree/tb/models/ICGx1_ASAP7_75t_L.sv", "build/eco/tree/tb/csu_tb.sv"],
    "inc": [],
    "data": ["build/eco/tree/tests/cases"],
    "plusargs": [
      "+test=workload +cases=build/eco/tree/tests/cases",
      "+test=review_fit +cases=build/eco/tree/tests/cases",
      "+test=small +cases=build/eco/tree/tests/cases",
      "+test=errors +cases=build/eco/tree/tests/cases",
      "+test=unconfigured +cases=build/eco/tree/tests/cases",
      "+test=config +cases=build/eco/tree/tests/cases",
      "+test=reset_mid +cases=build/eco/tree/tests/cases",
      "+test=reset_min +cases=build/eco/tree/tests/cases",
      "+test=backpressure +cases=build/eco/tree/tests/cases",
      "+test=random +cases=build/eco/tree/tests/cases",
      "+test=saturation +cases=build/eco/tree/tests/cases",
      "+test=second_threshold +cases=build/eco/tree/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tree/model/csu_model.py",
  "macros": [
    {"name": "csu_engine", "model": null},
    {"name": "fakeram_256x64", "model": "build/eco/tree/tb/models/fakeram_256x64.sv"},
    {"name": "fakeram7_128x64", "model": "build/eco/tree/tb/models/fakeram7_128x64.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/balaton_csu/eco.tcl", "sdc": ["constraints/balaton_csu_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
