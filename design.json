{
  "top": "muskrat_tf",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x64.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/apb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/stream_intake.sv",
    "rtl/track_input.sv",
    "rtl/hit_input.sv",
    "rtl/intake_control.sv",
    "rtl/extrapolator_lane.sv",
    "rtl/extrapolator.sv",
    "rtl/hit_loader.sv",
    "rtl/hit_select.sv",
    "rtl/layer_scanner.sv",
    "rtl/hit_search.sv",
    "rtl/fit_channel.sv",
    "rtl/fit_lane.sv",
    "rtl/fit.sv",
    "rtl/chi_square.sv",
    "rtl/duplicate_filter.sv",
    "rtl/track_output.sv",
    "rtl/muskrat_tf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0395,
      "target_ns": 1.0395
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
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "muskrat_tf_tb",
    "files": [
      "tb/muskrat_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=duplicates",
      "+test=block_order",
      "+test=malformed",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=constants",
      "+test=backpressure",
      "+test=run_stop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/muskrat_tf_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_track",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
