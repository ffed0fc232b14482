{
  "top": "weser_tsc",
  "files": [
    "rtl/weser_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_128x64.sv",
    "rtl/seam_tile_input_slice.sv",
    "rtl/tile_input.sv",
    "rtl/profile_store.sv",
    "rtl/gain_stage.sv",
    "rtl/row_store.sv",
    "rtl/link_transmit.sv",
    "rtl/link_receive.sv",
    "rtl/metal_option_low.sv",
    "rtl/interpolator.sv",
    "rtl/gap_final_adder.sv",
    "rtl/seam_tracker.sv",
    "rtl/tile_output.sv",
    "rtl/tile_regs.sv",
    "rtl/seam_tile.sv",
    "rtl/top_input_slice.sv",
    "rtl/top_pipeline.sv",
    "rtl/top_control_pipeline.sv",
    "rtl/top_link_stage.sv",
    "rtl/top_switch.sv",
    "rtl/top_merge.sv",
    "rtl/top_sequencer.sv",
    "rtl/top_reset_tree.sv",
    "rtl/top_register_port.sv",
    "rtl/top_register_bridge.sv",
    "rtl/top_register_bus.sv",
    "rtl/top_registers.sv",
    "rtl/weser_tsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weser_tsc_tb",
    "files": [
      "model/weser_model_pkg.sv",
      "tb/weser_tsc_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=pause_hold",
      "+test=tready",
      "+test=late_restart+repair",
      "+test=commit",
      "+test=resets",
      "+test=contention",
      "+test=drop_in_flight+alignment",
      "+test=gains",
      "+test=full_scale",
      "+test=window_edge+commit_skew",
      "+test=dark_settle+settle+gain_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/weser_model_pkg.sv",
  "macros": [
    "seam_tile",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/weser_tsc/config.mk",
    "sdc": [
      "constraints/weser_tsc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
