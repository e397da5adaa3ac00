{
  "top": "tct_cluster",
  "files": [
    "build/cluster_eco3/src/rtl/tct_pkg.sv",
    "build/cluster_eco3/src/rtl/tct_clock_gate.sv",
    "build/cluster_eco3/src/rtl/tct_sram_256x64.sv",
    "build/cluster_eco3/src/rtl/tct_sram_256x128.sv",
    "build/cluster_eco3/src/rtl/tct_operand_ports.sv",
    "build/cluster_eco3/src/rtl/tct_load_unit.sv",
    "build/cluster_eco3/src/rtl/tct_exponent_regs.sv",
    "build/cluster_eco3/src/rtl/tct_read_select.sv",
    "build/cluster_eco3/src/rtl/tct_gather.sv",
    "build/cluster_eco3/src/rtl/tct_pe.sv",
    "build/cluster_eco3/src/rtl/tct_array.sv",
    "build/cluster_eco3/src/rtl/tct_align.sv",
    "build/cluster_eco3/src/rtl/tct_writeback.sv",
    "build/cluster_eco3/src/rtl/tct_controller.sv",
    "build/cluster_eco3/src/rtl/tct_bist_engine.sv",
    "build/cluster_eco3/src/rtl/tct_tile.sv",
    "build/cluster_eco3/src/rtl/tct_sync.sv",
    "build/cluster_eco3/src/rtl/tct_reset_sync.sv",
    "build/cluster_eco3/src/rtl/tct_clock_mux.sv",
    "build/cluster_eco3/src/rtl/tct_router.sv",
    "build/cluster_eco3/src/rtl/tct_broadcast.sv",
    "build/cluster_eco3/src/rtl/tct_result_buffer.sv",
    "build/cluster_eco3/src/rtl/tct_column_head.sv",
    "build/cluster_eco3/src/rtl/tct_collector.sv",
    "build/cluster_eco3/src/rtl/tct_mbist.sv",
    "build/cluster_eco3/src/rtl/tct_apb_slave.sv",
    "build/cluster_eco3/src/rtl/tct_regs.sv",
    "build/cluster_eco3/src/rtl/tct_cluster.sv"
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
      "build/cluster_eco3/src/model/tct_model_pkg.sv",
      "build/cluster_eco3/src/tb/tct_fault_pkg.sv",
      "build/cluster_eco3/src/tb/tct_cluster_tb.sv"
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
  "model": "build/cluster_eco3/src/model/tct_model_pkg.sv",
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
