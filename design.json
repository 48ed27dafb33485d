{
  "top": "l1pf",
  "files": ["rtl/l1pf_pkg.sv", "rtl/l1pf_sync.sv", "rtl/l1pf_reset_sync.sv", "rtl/l1pf_clock_gate.sv", "rtl/l1pf_sram_128x64.sv", "rtl/l1pf_obs_stage.sv", "rtl/l1pf_train_bank.sv", "rtl/l1pf_stride_bank.sv", "rtl/l1pf_stream.sv", "rtl/l1pf_spatial.sv", "rtl/l1pf_addr_gen.sv", "rtl/l1pf_cand_queue.sv", "rtl/l1pf_filter.sv", "rtl/l1pf_epoch.sv", "rtl/l1pf_init.sv", "rtl/l1pf_ahb_slave.sv", "rtl/l1pf_cfg_regs.sv", "rtl/l1pf_perf_counters.sv", "rtl/l1pf.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "fabric_clk", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "l1pf_tb",
    "files": ["tb/l1pf_model.sv", "tb/l1pf_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=stride", "+test=pair", "+test=spatial", "+test=blocked", "+test=scale", "+test=credit", "+test=reset", "+test=regs", "+test=stream", "+test=accuracy"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l1pf_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/l1pf.sdc"]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
