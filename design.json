{
  "top": "pwe",
  "files": [
    "rtl/pwe_pkg.sv",
    "rtl/pwe_sync.sv",
    "rtl/pwe_clock_gate.sv",
    "rtl/pwe_sram_256x128.sv",
    "rtl/pwe_sram_256x256.sv",
    "rtl/pwe_sram_2048x39.sv",
    "rtl/pwe_sram_256x64.sv",
    "rtl/pwe_crc.sv",
    "rtl/pwe_intake.sv",
    "rtl/pwe_engine_rx.sv",
    "rtl/pwe_engine_wx.sv",
    "rtl/pwe_engine.sv",
    "rtl/pwe_wxbar.sv",
    "rtl/pwe_bank.sv",
    "rtl/pwe_rxbar.sv",
    "rtl/pwe_bufmgr.sv",
    "rtl/pwe_builder_pack.sv",
    "rtl/pwe_builder.sv",
    "rtl/pwe_csr.sv",
    "rtl/pwe_ahb.sv",
    "rtl/pwe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.678, "target_ns": 0.678},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "pwe_tb",
    "files": [
      "model/pwe_model.sv",
      "tb/pwe_tb_pkg.sv",
      "tb/pwe_ahb_master.sv",
      "tb/pwe_cell_source.sv",
      "tb/pwe_packet_sink.sv",
      "tb/pwe_tests.sv",
      "tb/pwe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_order",
      "+test=port_major",
      "+test=pkt_ready_toggle",
      "+test=sdu_lengths",
      "+test=resets",
      "+test=ahb_stall",
      "+test=reconfig",
      "+test=first_packets",
      "+test=thresholds_timers",
      "+test=misframe",
      "+test=commit_ranges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pwe_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x256", "fakeram7_2048x39", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/pwe_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_cell", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
