{
  "top": "prutah_sync",
  "files": [
    "build/mask/rtl/prutah_pkg.sv",
    "build/mask/rtl/synchronizer.sv",
    "build/mask/rtl/clock_gate.sv",
    "build/mask/rtl/shift_register.sv",
    "build/mask/rtl/sine_table.sv",
    "build/mask/rtl/sram_256x128.sv",
    "build/mask/rtl/regfile_64x64.sv",
    "build/mask/rtl/golay_filter.sv",
    "build/mask/rtl/golay_correlator.sv",
    "build/mask/rtl/coarse_derotator.sv",
    "build/mask/rtl/fft128.sv",
    "build/mask/rtl/ce_combiner.sv",
    "build/mask/rtl/delay_line.sv",
    "build/mask/rtl/output_derotator.sv",
    "build/mask/rtl/sync_chain.sv",
    "build/mask/rtl/sram_128x64.sv",
    "build/mask/rtl/cordic_vectoring.sv",
    "build/mask/rtl/sample_pipeline.sv",
    "build/mask/rtl/energy_tracker.sv",
    "build/mask/rtl/joint_estimator.sv",
    "build/mask/rtl/register_ring.sv",
    "build/mask/rtl/prutah_sync.sv"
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
      "+test=boundaries",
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
