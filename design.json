{
  "top": "himlung_rtp",
  "files": [
    "rtl/rtp_pkg.sv",
    "rtl/solver_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/mbist_march.sv",
    "rtl/solver_reciprocal_table.sv",
    "rtl/solver_rsqrt_table.sv",
    "rtl/solver_context.sv",
    "rtl/solver_lane.sv",
    "rtl/angle_solver.sv",
    "rtl/hit_fifo.sv",
    "rtl/track_store.sv",
    "rtl/pair_sequencer.sv",
    "rtl/histogram.sv",
    "rtl/peak_finder.sv",
    "rtl/rtp_partition.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/skid_buffer.sv",
    "rtl/hit_ingress.sv",
    "rtl/window_filter.sv",
    "rtl/hit_queue.sv",
    "rtl/hit_dispatcher.sv",
    "rtl/seed_loader.sv",
    "rtl/result_merger.sv",
    "rtl/config_ring.sv",
    "rtl/config_sync.sv",
    "rtl/bist_control.sv",
    "rtl/himlung_rtp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "himlung_tb",
    "files": [
      "tb/himlung_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=status_poll",
      "+test=bist,bist_timing",
      "+test=stale_boxes",
      "+test=seed_race",
      "+test=short_events",
      "+test=merger_order,stall_count",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=config_change,config_ahead,config_boundary,status_after_update",
      "+test=hits_first,seed_bank",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "rtp_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/himlung_rtp/config.mk",
    "sdc": [
      "constraints/himlung_rtp.sdc"
    ]
  },
  "goal": {
    "figure": "pair_rate_vs_plan",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
