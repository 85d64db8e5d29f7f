{
  "top": "wqm",
  "files": [
    "rtl/wqm_pkg.sv",
    "rtl/wqm.sv",
    "rtl/wqm_class.sv",
    "rtl/wqm_clock_gate.sv",
    "rtl/wqm_context.sv",
    "rtl/wqm_csr.sv",
    "rtl/wqm_egress.sv",
    "rtl/wqm_entry.sv",
    "rtl/wqm_flow.sv",
    "rtl/wqm_free_list.sv",
    "rtl/wqm_group.sv",
    "rtl/wqm_ingress.sv",
    "rtl/wqm_issue.sv",
    "rtl/wqm_port.sv",
    "rtl/wqm_reg_bridge.sv",
    "rtl/wqm_reset_sync.sv",
    "rtl/wqm_sram_256x128.sv",
    "rtl/wqm_sram_256x32.sv",
    "rtl/wqm_sram_256x64.sv",
    "rtl/wqm_sync.sv",
    "rtl/wqm_write_buffer.sv",
    "tb/models/fakeram_256x128.v",
    "tb/models/fakeram_256x64.v",
    "tb/models/fakeram7_256x32.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wqm_tb",
    "files": ["tb/wqm_tb_pkg.sv", "tb/wqm_tb_model.sv", "tb/wqm_tb.sv", "tb/wqm_tb_checks.sv", "tb/models/ICGx1_ASAP7_75t_L.v"],
    "inc": ["tb"],
    "data": ["tests/cases/workload_trace.hex"],
    "defines": ["WQM_BENCH_CHECKS"],
    "seconds": 30,
    "plusargs": [
      "+test=workload +trace=tests/cases/workload_trace.hex",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +reg_period_ns=9.93 +reg_phase_ns=1.9",
      "+test=ordering",
      "+test=back_to_back",
      "+test=review",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset +reg_period_ns=10.07 +reg_phase_ns=6.1",
      "+test=limits",
      "+test=directed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wqm_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/wqm_func.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
