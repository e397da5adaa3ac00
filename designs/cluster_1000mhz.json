{
  "top": "tct_cluster",
  "files": [
    "build/src_1100mhz/rtl/tct_pkg.sv",
    "build/src_1100mhz/rtl/tct_clock_gate.sv",
    "build/src_1100mhz/rtl/tct_sram_256x64.sv",
    "build/src_1100mhz/rtl/tct_sram_256x128.sv",
    "build/src_1100mhz/rtl/tct_operand_ports.sv",
    "build/src_1100mhz/rtl/tct_load_unit.sv",
    "build/src_1100mhz/rtl/tct_exponent_regs.sv",
    "build/src_1100mhz/rtl/tct_read_select.sv",
    "build/src_1100mhz/rtl/tct_gather.sv",
    "build/src_1100mhz/rtl/tct_pe.sv",
    "build/src_1100mhz/rtl/tct_array.sv",
    "build/src_1100mhz/rtl/tct_align.sv",
    "build/src_1100mhz/rtl/tct_writeback.sv",
    "build/src_1100mhz/rtl/tct_controller.sv",
    "build/src_1100mhz/rtl/tct_bist_engine.sv",
    "build/src_1100mhz/rtl/tct_tile.sv",
    "build/src_1100mhz/rtl/tct_sync.sv",
    "build/src_1100mhz/rtl/tct_reset_sync.sv",
    "build/src_1100mhz/rtl/tct_clock_mux.sv",
    "build/src_1100mhz/rtl/tct_router.sv",
    "build/src_1100mhz/rtl/tct_broadcast.sv",
    "build/src_1100mhz/rtl/tct_result_buffer.sv",
    "build/src_1100mhz/rtl/tct_column_head.sv",
    "build/src_1100mhz/rtl/tct_collector.sv",
    "build/src_1100mhz/rtl/tct_mbist.sv",
    "build/src_1100mhz/rtl/tct_apb_slave.sv",
    "build/src_1100mhz/rtl/tct_regs.sv",
    "build/src_1100mhz/rtl/tct_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tct_cluster_tb",
    "files": [
      "build/src_1100mhz/model/tct_model_pkg.sv",
      "build/src_1100mhz/tb/tct_fault_pkg.sv",
      "build/src_1100mhz/tb/tct_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=hazards",
      "+test=errors",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=hazards +seed=2",
      "+test=backpressure +seed=3",
      "+test=mbist_fault +seed=4",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/src_1100mhz/model/tct_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "tct_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RNGD Tensor-Contraction Processor",
      "Compute Substrate for Software 2.0"
    ]
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
