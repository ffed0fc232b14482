{
  "top": "seam_tile",
  "files": [
    "build/seam_tile_a1/rtl/weser_pkg.sv",
    "build/seam_tile_a1/rtl/clock_gate.sv",
    "build/seam_tile_a1/rtl/sram_256x64.sv",
    "build/seam_tile_a1/rtl/sram_256x128.sv",
    "build/seam_tile_a1/rtl/regfile_128x64.sv",
    "build/seam_tile_a1/rtl/seam_tile_input_slice.sv",
    "build/seam_tile_a1/rtl/tile_input.sv",
    "build/seam_tile_a1/rtl/profile_store.sv",
    "build/seam_tile_a1/rtl/gain_stage.sv",
    "build/seam_tile_a1/rtl/row_store.sv",
    "build/seam_tile_a1/rtl/link_transmit.sv",
    "build/seam_tile_a1/rtl/link_receive.sv",
    "build/seam_tile_a1/rtl/metal_option_low.sv",
    "build/seam_tile_a1/rtl/interpolator.sv",
    "build/seam_tile_a1/rtl/gap_final_adder.sv",
    "build/seam_tile_a1/rtl/seam_tracker.sv",
    "build/seam_tile_a1/rtl/tile_output.sv",
    "build/seam_tile_a1/rtl/tile_regs.sv",
    "build/seam_tile_a1/rtl/seam_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "weser_tsc_tb",
    "files": [
      "build/seam_tile_a1/rtl/synchronizer.sv",
      "build/seam_tile_a1/rtl/reset_synchronizer.sv",
      "build/seam_tile_a1/rtl/top_input_slice.sv",
      "build/seam_tile_a1/rtl/top_pipeline.sv",
      "build/seam_tile_a1/rtl/top_control_pipeline.sv",
      "build/seam_tile_a1/rtl/top_link_stage.sv",
      "build/seam_tile_a1/rtl/top_switch.sv",
      "build/seam_tile_a1/rtl/top_merge.sv",
      "build/seam_tile_a1/rtl/top_sequencer.sv",
      "build/seam_tile_a1/rtl/top_reset_tree.sv",
      "build/seam_tile_a1/rtl/top_register_port.sv",
      "build/seam_tile_a1/rtl/top_register_bridge.sv",
      "build/seam_tile_a1/rtl/top_register_bus.sv",
      "build/seam_tile_a1/rtl/top_registers.sv",
      "build/seam_tile_a1/rtl/weser_tsc.sv",
      "build/seam_tile_a1/model/weser_model_pkg.sv",
      "build/seam_tile_a1/tb/weser_tsc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile0",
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
      "+test=full_scale+full_scale_skip",
      "+test=window_edge+commit_skew+round_ties",
      "+test=dark_settle+settle+gain_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/seam_tile_a1/model/weser_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/seam_tile/config.mk",
    "sdc": [
      "constraints/seam_tile.sdc"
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
