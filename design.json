{
  "top": "tickseed",
  "files": [
    "rtl/tks_reset_sync.sv",
    "rtl/tks_clock_gate.sv",
    "rtl/tks_sram_256x128.sv",
    "rtl/tks_sram_256x64.sv",
    "rtl/tks_mbist_collar.sv",
    "rtl/tks_mbist_ctrl.sv",
    "rtl/tks_dm_station.sv",
    "rtl/tks_timebase.sv",
    "rtl/tks_regs.sv",
    "rtl/tks_nexus_table.sv",
    "rtl/tks_slot_alloc.sv",
    "rtl/tks_replay_data.sv",
    "rtl/tks_replay_meta.sv",
    "rtl/tks_issue.sv",
    "rtl/tks_ingress.sv",
    "rtl/tks_cpl_match.sv",
    "rtl/tks_status_out.sv",
    "rtl/tks_failover.sv",
    "rtl/tickseed.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tickseed_tb",
    "files": ["tb/tks_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault=u_meta.g_bank[2]:44,u_data.g_bank[3].g_lane[3]:77",
      "+test=failover",
      "+test=backpressure",
      "+test=race",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=regs",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tks_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
