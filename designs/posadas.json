{
  "top": "posadas",
  "files": [
    "rtl/posadas_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/unit_reset.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_pixel_bank.sv",
    "rtl/sram_hist_bank.sv",
    "rtl/apb_bridge.sv",
    "rtl/config_regs.sv",
    "rtl/hit_ingress.sv",
    "rtl/builder_entry.sv",
    "rtl/builder_descriptor.sv",
    "rtl/cluster_builder.sv",
    "rtl/pixel_store.sv",
    "rtl/close_queue.sv",
    "rtl/lane_walk.sv",
    "rtl/lane_moments.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lane_cordic.sv",
    "rtl/lane_divider.sv",
    "rtl/close_lane.sv",
    "rtl/stream_pin_stage.sv",
    "rtl/event_output.sv",
    "rtl/hist_t0_frame.sv",
    "rtl/hist_bin_map.sv",
    "rtl/histogram.sv",
    "rtl/posadas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "posadas_tb",
    "files": [
      "model/posadas_model_pkg.sv",
      "tb/posadas_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overflow",
      "+test=stalls",
      "+test=tracks",
      "+test=readout",
      "+test=toggle",
      "+test=t0frame",
      "+test=resets",
      "+test=config",
      "+test=registers",
      "+test=extremes",
      "+test=octants"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/posadas_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/posadas_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
