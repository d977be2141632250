{
  "top": "muskrat_tf",
  "files": [
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/reset_stage.sv",
    "build/eco/rtl/bit_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_2048x39.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/carry_save_multiplier.sv",
    "build/eco/rtl/apb_bridge.sv",
    "build/eco/rtl/register_file.sv",
    "build/eco/rtl/stream_intake.sv",
    "build/eco/rtl/track_input.sv",
    "build/eco/rtl/hit_input.sv",
    "build/eco/rtl/intake_control.sv",
    "build/eco/rtl/extrapolator_lane.sv",
    "build/eco/rtl/extrapolator.sv",
    "build/eco/rtl/hit_loader.sv",
    "build/eco/rtl/hit_select.sv",
    "build/eco/rtl/layer_scanner.sv",
    "build/eco/rtl/hit_search.sv",
    "build/eco/rtl/fit_channel.sv",
    "build/eco/rtl/fit_lane.sv",
    "build/eco/rtl/fit.sv",
    "build/eco/rtl/chi_square.sv",
    "build/eco/rtl/duplicate_filter.sv",
    "build/eco/rtl/track_output.sv",
    "build/eco/rtl/muskrat_tf.sv"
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
      "+test=eco_directed",
      "+test=duplicates",
      "+test=block_order",
      "+test=malformed",
      "+test=eco_core_reset",
      "+test=apb_reset",
      "+test=eco_constants",
      "+test=backpressure",
      "+test=run_stop",
      "+test=eco_marked",
      "+test=eco_sustained"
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
