{
  "top": "dpr",
  "files": [
    "rtl/dpr_sync.sv",
    "rtl/dpr_reset_sync.sv",
    "rtl/dpr_clock_gate.sv",
    "rtl/dpr_gated_register.sv",
    "rtl/dpr_sram_256x64.sv",
    "rtl/dpr_sram_128x64_2p.sv",
    "rtl/dpr_hv_in.sv",
    "rtl/dpr_emit_table.sv",
    "rtl/dpr_entry_decode.sv",
    "rtl/dpr_slot_xbar.sv",
    "rtl/dpr_compact.sv",
    "rtl/dpr_stack_fifo.sv",
    "rtl/dpr_payload_queue.sv",
    "rtl/dpr_beat_asm.sv",
    "rtl/dpr_recirc.sv",
    "rtl/dpr_counters.sv",
    "rtl/dpr_cfg_cdc.sv",
    "rtl/dpr_cfg.sv",
    "rtl/dpr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dpr_tb",
    "files": ["tb/dpr_tb_pkg.sv", "tb/dpr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=extremes",
      "+test=latency",
      "+test=table",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=abort",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpr_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dpr_flow.sdc"]},
  "goal": {"figure": "bench_egress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design Principles for Packet Deparsers on FPGAs"]}
}
