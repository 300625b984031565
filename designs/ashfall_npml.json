{
  "top": "ashfall_npml",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/npml_noise.sv",
    "rtl/npml_branch_metric.sv",
    "rtl/npml_acs.sv",
    "rtl/npml_adapt.sv",
    "rtl/npml_set_banks.sv",
    "rtl/npml_tile.sv",
    "rtl/reset_sync.sv",
    "rtl/set_ram.sv",
    "rtl/decision_ram.sv",
    "rtl/sample_dist.sv",
    "rtl/sector_ctrl.sv",
    "rtl/best_state.sv",
    "rtl/traceback.sv",
    "rtl/reversal_buffer.sv",
    "rtl/set_engine.sv",
    "rtl/axi_regs.sv",
    "rtl/thru_bus.sv",
    "rtl/ashfall_npml.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "ashfall_tb",
    "files": [
      "tb/ashfall_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=gap50",
      "+test=backtoback",
      "+test=extremes",
      "+test=markers",
      "+test=zones",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi_collide",
      "+test=axi_reset_set_write",
      "+test=axi_reset_dropped_write"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/npml_model.py",
  "macros": [
    "npml_tile",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ashfall_npml.cfg.tcl",
    "sdc": [
      "constraints/ashfall_npml.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "International Magnetic Tape Storage Roadmap, Section 2.5.4",
      "Coding and Signal Processing for High Density Granular Magnetic Recording Systems, Section 2.3.2"
    ]
  }
}
