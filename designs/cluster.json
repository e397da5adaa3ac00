{
  "top": "tct_cluster",
  "files": [
    "rtl/tct_pkg.sv",
    "rtl/tct_clock_gate.sv",
    "rtl/tct_sram_256x64.sv",
    "rtl/tct_sram_256x128.sv",
    "rtl/tct_operand_ports.sv",
    "rtl/tct_load_unit.sv",
    "rtl/tct_exponent_regs.sv",
    "rtl/tct_read_select.sv",
    "rtl/tct_gather.sv",
    "rtl/tct_pe.sv",
    "rtl/tct_array.sv",
    "rtl/tct_align.sv",
    "rtl/tct_writeback.sv",
    "rtl/tct_controller.sv",
    "rtl/tct_bist_engine.sv",
    "rtl/tct_tile.sv",
    "rtl/tct_sync.sv",
    "rtl/tct_reset_sync.sv",
    "rtl/tct_clock_mux.sv",
    "rtl/tct_router.sv",
    "rtl/tct_broadcast.sv",
    "rtl/tct_result_buffer.sv",
    "rtl/tct_column_head.sv",
    "rtl/tct_collector.sv",
    "rtl/tct_mbist.sv",
    "rtl/tct_apb_slave.sv",
    "rtl/tct_regs.sv",
    "rtl/tct_cluster.sv"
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
      "model/tct_model_pkg.sv",
      "tb/tct_fault_pkg.sv",
      "tb/tct_cluster_tb.sv"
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
  "model": "model/tct_model_pkg.sv",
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