{
  "top": "rls_initiator",
  "files": [
    "rtl/rls_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x32.sv",
    "rtl/axi_slave_port.sv",
    "rtl/stream_table.sv",
    "rtl/read_splitter.sv",
    "rtl/write_splitter.sv",
    "rtl/issue_stage.sv",
    "rtl/tx_framer.sv",
    "rtl/rx_parser.sv",
    "rtl/reassembly_buffer.sv",
    "rtl/read_releaser.sv",
    "rtl/write_retire.sv",
    "rtl/cfg_slave.sv",
    "rtl/cfg_registers.sv",
    "rtl/rls_initiator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.68, "target_ns": 0.68},
    {"port": "cfg_clk", "period_ns": 1.36, "target_ns": 1.36}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rls_initiator_tb",
    "files": ["model/rls_model_pkg.sv", "tb/rls_tb_pkg.sv", "tb/rls_initiator_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset,lite_reset",
      "+test=stale",
      "+test=streams_full",
      "+test=errors",
      "+test=same_id",
      "+test=write_gaps",
      "+test=rready",
      "+test=exhaustion,quick_error",
      "+test=latency,fence_order",
      "+test=fence,read_rate,read_rate_ordered"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rls_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x34", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_read_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
