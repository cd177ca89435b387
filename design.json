{
  "top": "frc",
  "files": [
    "rtl/frc_sync.sv",
    "rtl/frc_clock_gate.sv",
    "rtl/frc_sram.sv",
    "rtl/frc_hash.sv",
    "rtl/frc_floor.sv",
    "rtl/frc_ingress.sv",
    "rtl/frc_bank_queue.sv",
    "rtl/frc_bank_horizon.sv",
    "rtl/frc_bank_results.sv",
    "rtl/frc_bank.sv",
    "rtl/frc_merge.sv",
    "rtl/frc_csr.sv",
    "rtl/frc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "cfg_clk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "frc_tb",
    "files": ["tb/frc_tb_pkg.sv", "tb/frc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loaded",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_min,reset_write",
      "+test=backpressure,event_time_top",
      "+test=events",
      "+test=order,floor_recovery",
      "+test=registers",
      "+test=review",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frc_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/frc_func.sdc"]},
  "goal": {"figure": "bench_records_per_1000_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
