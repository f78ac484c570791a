{
  "top": "ltm_channel",
  "files": [
    "rtl/ltm_pkg.sv",
    "rtl/ltm_sync.sv",
    "rtl/ltm_reset_sync.sv",
    "rtl/ltm_clock_gate.sv",
    "rtl/ltm_clock_mux.sv",
    "rtl/ltm_sram_1p_256x64.sv",
    "rtl/ltm_sram_1p_256x32.sv",
    "rtl/ltm_sram_2p_256x32.sv",
    "rtl/ltm_march.sv",
    "rtl/ltm_position.sv",
    "rtl/ltm_histogram.sv",
    "rtl/ltm_curve_rx.sv",
    "rtl/ltm_curve_banks.sv",
    "rtl/ltm_gain_interp.sv",
    "rtl/ltm_pixel_pipe.sv",
    "rtl/ltm_channel_bist.sv",
    "rtl/ltm_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 7.212,
      "target_ns": 7.212
    },
    {
      "port": "clk_test",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bignay_ltm_tb",
    "files": [
      "rtl/ltm_divider.sv",
      "rtl/ltm_global_hist.sv",
      "rtl/ltm_raw_curve.sv",
      "rtl/ltm_hist_rx.sv",
      "rtl/ltm_node_unit.sv",
      "rtl/ltm_frame_job.sv",
      "rtl/ltm_curve_tx.sv",
      "rtl/ltm_curve_engine.sv",
      "rtl/ltm_regfile.sv",
      "rtl/ltm_cfg_pix.sv",
      "rtl/ltm_status_sync.sv",
      "rtl/ltm_tap.sv",
      "rtl/ltm_bist_seq.sv",
      "rtl/ltm_top_bist.sv",
      "rtl/bignay_ltm.sv",
      "tb/ltm_model_pkg.sv",
      "tb/bignay_ltm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=margins",
      "+test=same_bin",
      "+test=reset_pix",
      "+test=reset_reg",
      "+test=reset_test",
      "+test=offset_overrun",
      "+test=geometry",
      "+test=scene_cut",
      "+test=mbist",
      "+test=registers",
      "+test=repairs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ltm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ltm_channel/config.mk",
    "sdc": [
      "constraints/ltm_channel.func.sdc"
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
