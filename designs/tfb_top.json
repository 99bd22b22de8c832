{
  "top": "tfb_top",
  "files": [
    "rtl/tfb_pkg.sv",
    "rtl/sync_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/lane_input.sv",
    "rtl/lane_history.sv",
    "rtl/lane_fir.sv",
    "rtl/lane_decouple.sv",
    "rtl/tfb_lane.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/top_clock.sv",
    "rtl/top_adc_capture.sv",
    "rtl/top_kick_merge.sv",
    "rtl/top_rls_recip.sv",
    "rtl/top_rls_covariance.sv",
    "rtl/top_rls.sv",
    "rtl/top_apb.sv",
    "rtl/top_cdc.sv",
    "rtl/tfb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.864,
      "target_ns": 7.864
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tfb_tb",
    "files": [
      "rtl/tfb_pkg.sv",
      "rtl/sync_reset.sv",
      "rtl/clock_gate.sv",
      "rtl/sram_2p_512x32.sv",
      "rtl/sram_2p_512x16.sv",
      "rtl/lane_input.sv",
      "rtl/lane_history.sv",
      "rtl/lane_fir.sv",
      "rtl/lane_decouple.sv",
      "rtl/tfb_lane.sv",
      "rtl/sync_bit.sv",
      "rtl/clock_mux.sv",
      "rtl/sram_1p_512x64.sv",
      "rtl/top_clock.sv",
      "rtl/top_adc_capture.sv",
      "rtl/top_kick_merge.sv",
      "rtl/top_rls_recip.sv",
      "rtl/top_rls_covariance.sv",
      "rtl/top_rls.sv",
      "rtl/top_apb.sv",
      "rtl/top_cdc.sv",
      "rtl/tfb_top.sv",
      "tb/tfb_tb_pkg.sv",
      "tb/tfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=adapt_no_feedback",
      "+test=closed_loop",
      "+test=idle_restart,tap_commit",
      "+test=adapt_switch,prior_response",
      "+test=turn_marker,realign_counts,realign_window",
      "+test=apb_access,motion_floor",
      "+test=reset_traffic,reset_handshake",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=probe_marks,probe_zero,probe_write",
      "+test=probe_limit,skip_counters,prior_closed_loop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tfb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "tfb_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/phys.mk",
    "sdc": [
      "constraints/tfb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
