{
  "top": "tct_tile",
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
    "build/src_1100mhz/rtl/tct_tile.sv"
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
      "build/src_1100mhz/model/tct_model_pkg.sv",
      "build/src_1100mhz/tb/tct_fault_pkg.sv",
      "build/src_1100mhz/tb/tct_tile_tb.sv"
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
