{
  "top": "vertex_selector",
  "files": [
    "build/s8/src/rtl/synchronizer.sv",
    "build/s8/src/rtl/reset_synchronizer.sv",
    "build/s8/src/rtl/clock_gate.sv",
    "build/s8/src/rtl/sram_256x32.sv",
    "build/s8/src/rtl/sram_256x64.sv",
    "build/s8/src/rtl/regfile_128x64.sv",
    "build/s8/src/rtl/regfile_32x46.sv",
    "build/s8/src/rtl/track_lane.sv",
    "build/s8/src/rtl/track_buffer.sv",
    "build/s8/src/rtl/seed_link.sv",
    "build/s8/src/rtl/axi_lite_slave.sv",
    "build/s8/src/rtl/register_file.sv",
    "build/s8/src/rtl/table_loader.sv",
    "build/s8/src/rtl/bundle_memory.sv",
    "build/s8/src/rtl/cone_gather.sv",
    "build/s8/src/rtl/fit_schedule.sv",
    "build/s8/src/rtl/fit_crossbar.sv",
    "build/s8/src/rtl/fit_engine.sv",
    "build/s8/src/rtl/pair_selector.sv",
    "build/s8/src/rtl/vertex_selector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "clk_axi",
      "period_ns": 1.739,
      "target_ns": 1.739
    },
    {
      "port": "clk_seed",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_seed_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vertex_selector_tb",
    "files": [
      "build/s8/src/tb/vertex_selector_tb.sv"
    ],
    "inc": [
      "build/s8/src/tb"
    ],
    "data": [
      "build/s8/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=reset_core",
      "+test=reset_seed",
      "+test=reset_axi",
      "+test=axi",
      "+test=worst_latency",
      "+test=far_vertex",
      "+test=outside",
      "+test=pairing",
      "+test=keep_format"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vertex_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "constraints/vertex_selector_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
