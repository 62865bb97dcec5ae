{
  "top": "cpe_pair",
  "files": [
    "rtl/cpe_cost.sv",
    "rtl/cpe_fifo.sv",
    "rtl/cpe_egress.sv",
    "rtl/cpe_ranker.sv",
    "rtl/cpe_linear_model.sv",
    "rtl/cpe_reference.sv",
    "rtl/cpe_sequencer.sv",
    "rtl/cpe_source.sv",
    "rtl/cpe_core.sv",
    "rtl/cpe_clock_gate.sv",
    "rtl/cpe_fusion.sv",
    "rtl/cpe_lane_phase.sv",
    "rtl/cpe_pred_lane.sv",
    "rtl/cpe_residual.sv",
    "rtl/cpe_hadamard4.sv",
    "rtl/cpe_satd_lane.sv",
    "rtl/cpe_datapath.sv",
    "rtl/cpe_ahb_slave.sv",
    "rtl/cpe_sync.sv",
    "rtl/cpe_config_crossing.sv",
    "rtl/cpe_fabric.sv",
    "rtl/cpe_skid_buffer.sv",
    "rtl/cpe_handoff_input.sv",
    "rtl/cpe_context.sv",
    "rtl/cpe_downsampler.sv",
    "rtl/cpe_angle_quantizer.sv",
    "rtl/cpe_histogram.sv",
    "rtl/cpe_sobel.sv",
    "rtl/cpe_gradient.sv",
    "rtl/cpe_ingress.sv",
    "rtl/cpe_region_store.sv",
    "rtl/cpe_sram_ctx.sv",
    "rtl/cpe_sram_hist.sv",
    "rtl/cpe_sram_line.sv",
    "rtl/cpe_sram_src.sv",
    "rtl/cpe_front.sv",
    "rtl/cpe_reset_sync.sv",
    "rtl/cpe.sv",
    "rtl/cpe_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cpe_pair_tb",
    "files": [
      "tb/cpe_env_pkg.sv",
      "tb/cpe_env_clocks.sv",
      "tb/cpe_env_ahb.sv",
      "tb/cpe_env_copy.sv",
      "tb/cpe_pair_sink.sv",
      "tb/cpe_pair_tb.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_SL.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=pair",
      "+test=pair +case=pair_b,pair_a,two_rows,two_rows,ctu_step,flat +seed=5",
      "+test=pair +case=extremes,ties,north,workload,falling_costs,lm_degenerate,fused_winner,same_bin,pair_a,split_luma +seed=6",
      "+test=pair_stalls +seed=2",
      "+test=pair_stalls +case=two_rows,two_rows +seed=8",
      "+test=pair_reset +seed=3",
      "+test=pair_reset +case=pair_b,pair_a +seed=6",
      "+test=pair_ahb +seed=4",
      "+test=pair_handoff +case=pair_b,pair_a,ctu_step,flat +seed=9 +watchdog_us=600"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cpe_model.c",
  "macros": [
    "cpe",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/cpe_drive.sdc",
      "flow/constraints/cpe_pair_func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
