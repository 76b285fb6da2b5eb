{
  "top": "prutah_sync",
  "files": [
    "rtl/prutah_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/shift_register.sv",
    "rtl/sine_table.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_64x64.sv",
    "rtl/golay_filter.sv",
    "rtl/golay_correlator.sv",
    "rtl/coarse_derotator.sv",
    "rtl/fft128.sv",
    "rtl/ce_combiner.sv",
    "rtl/delay_line.sv",
    "rtl/output_derotator.sv",
    "rtl/sync_chain.sv",
    "rtl/sram_128x64.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/sample_pipeline.sv",
    "rtl/energy_tracker.sv",
    "rtl/joint_estimator.sv",
    "rtl/register_ring.sv",
    "rtl/prutah_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.04,
      "target_ns": 1.04
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "prutah_sync_tb",
    "files": [
      "tb/prutah_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_main",
      "+test=offset_max",
      "+test=false_detect",
      "+test=timeout",
      "+test=rate_1ghz",
      "+test=ring",
      "+test=previous_step",
      "+test=boundaries +case=boundaries_hold",
      "+test=fade",
      "+test=valid_skew",
      "+test=payload_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/prutah_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "sync_chain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/prutah_sync.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
