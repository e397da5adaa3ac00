{
  "top": "tct_tile",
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
    "rtl/tct_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tct_tile_tb",
    "files": [
      "model/tct_model_pkg.sv",
      "tb/tct_fault_pkg.sv",
      "tb/tct_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=layouts",
      "+test=accumulate",
      "+test=interlock",
      "+test=bist",
      "+test=reset",
      "+test=layouts +seed=2",
      "+test=accumulate +seed=3",
      "+test=load_stall",
      "+test=short_reset",
      "+test=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tct_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tile/func.sdc"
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
  }
}