{
  "top": "cpe",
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
    "rtl/cpe.sv"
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
    "top": "cpe_tb",
    "files": [
      "tb/cpe_env_pkg.sv",
      "tb/cpe_env_clocks.sv",
      "tb/cpe_env_ahb.sv",
      "tb/cpe_env_copy.sv",
      "tb/cpe_tb.sv",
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
      "+test=workload +case=workload",
      "+test=stalls +case=south +seed=1",
      "+test=ahb +case=flat",
      "+test=reset_core +case=workload +seed=2",
      "+test=reset_ahb,reset_min +case=flat +seed=3",
      "+test=corners +case=extremes,lm_degenerate,ties,same_bin,ctu_step,filter_phases",
      "+test=review +case=split_luma,fused_winner,falling_costs",
      "+test=rows,row_next_reset,row_next_twice +case=two_rows +watchdog_us=600",
      "+test=row_next_core_reset,row_next_stale +case=filter_phases,pair_b +seed=7 +watchdog_us=2100",
      "+test=north +case=north +seed=5",
      "+test=latency_jit +case=latency_jit",
      "+test=handoff +case=north,ctu_step +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cpe_model.c",
  "macros": [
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
      "flow/constraints/cpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
