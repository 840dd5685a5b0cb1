{
  "top": "shawville_cpe",
  "files": [
    "build/g1200/src/rtl/cpe_pkg.sv",
    "build/g1200/src/rtl/clock_gate.sv",
    "build/g1200/src/rtl/sync_fifo.sv",
    "build/g1200/src/rtl/event_queue.sv",
    "build/g1200/src/rtl/register_queue.sv",
    "build/g1200/src/rtl/cordic_vector.sv",
    "build/g1200/src/rtl/cordic_rotate.sv",
    "build/g1200/src/rtl/complex_multiplier.sv",
    "build/g1200/src/rtl/sram_bank.sv",
    "build/g1200/src/rtl/through_bus.sv",
    "build/g1200/src/rtl/axi_regs.sv",
    "build/g1200/src/rtl/core_status.sv",
    "build/g1200/src/rtl/ptrs_extractor.sv",
    "build/g1200/src/rtl/ptrs_estimator.sv",
    "build/g1200/src/rtl/phase_unit.sv",
    "build/g1200/src/rtl/symbol_buffer.sv",
    "build/g1200/src/rtl/derotator.sv",
    "build/g1200/src/rtl/shawville_cpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "axi_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "shawville_cpe_tb",
    "files": [
      "build/g1200/src/tb/shawville_cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/g1200/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=maps +seed=1 +gaps=10",
      "+test=map_change",
      "+test=short_alloc",
      "+test=bursts +seed=2 +gaps=5",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=saturation",
      "+test=buffer_full",
      "+test=registers",
      "+test=random +seed=3 +gaps=20",
      "+test=crossings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/g1200/src/model/cpe_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/g1200/config.mk",
    "sdc": [
      "constraints/g1200/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}