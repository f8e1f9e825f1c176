{
  "top": "porphyry",
  "files": [
    "rtl/porphyry_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_regfile.sv",
    "rtl/sram_store.sv",
    "rtl/cost_table.sv",
    "rtl/bin_intake.sv",
    "rtl/update_lane.sv",
    "rtl/copy_engine.sv",
    "rtl/version_manager.sv",
    "rtl/context_init.sv",
    "rtl/axi_core_regs.sv",
    "rtl/axi_regs.sv",
    "rtl/result_merge.sv",
    "rtl/porphyry.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "porphyry_tb",
    "files": [
      "tb/porphyry_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=treewalk",
      "+test=broadcast",
      "+test=slices",
      "+test=backpressure",
      "+test=errors",
      "+test=init_during_copy",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=random",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/porphyry_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
