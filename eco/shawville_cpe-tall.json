{
  "top": "shawville_cpe",
  "files": [
    "build/tall/src/rtl/cpe_pkg.sv",
    "build/tall/src/rtl/clock_gate.sv",
    "build/tall/src/rtl/sync_fifo.sv",
    "build/tall/src/rtl/event_queue.sv",
    "build/tall/src/rtl/register_queue.sv",
    "build/tall/src/rtl/cordic_vector.sv",
    "build/tall/src/rtl/cordic_rotate.sv",
    "build/tall/src/rtl/complex_multiplier.sv",
    "build/tall/src/rtl/sram_bank.sv",
    "build/tall/src/rtl/through_bus.sv",
    "build/tall/src/rtl/axi_regs.sv",
    "build/tall/src/rtl/core_status.sv",
    "build/tall/src/rtl/ptrs_extractor.sv",
    "build/tall/src/rtl/ptrs_estimator.sv",
    "build/tall/src/rtl/phase_unit.sv",
    "build/tall/src/rtl/symbol_buffer.sv",
    "build/tall/src/rtl/derotator.sv",
    "build/tall/src/rtl/shawville_cpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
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
      "build/tall/src/tb/shawville_cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/tall/src/tests/cases"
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
  "model": "build/tall/src/model/cpe_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tall/config.mk",
    "sdc": [
      "constraints/func.sdc"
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