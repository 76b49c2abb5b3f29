{
  "top": "spol",
  "files": [
    "rtl/common/spol_pkg.sv",
    "rtl/chan/fft_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sram_gate.sv",
    "rtl/common/sram_port.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sram_2p_256x16.sv",
    "rtl/common/sram_1p_256x48.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/sram_1p_512x64.sv",
    "rtl/common/ring_link.sv",
    "rtl/common/ring_core_side.sv",
    "rtl/common/ring_node.sv",
    "rtl/chan/feedthrough.sv",
    "rtl/chan/pfb.sv",
    "rtl/chan/fft_bf2i.sv",
    "rtl/chan/fft_bf2ii.sv",
    "rtl/chan/fft_twiddle.sv",
    "rtl/chan/fft_delay.sv",
    "rtl/chan/fft_sram_delay.sv",
    "rtl/chan/fft.sv",
    "rtl/chan/requant.sv",
    "rtl/chan/chan_ctrl.sv",
    "rtl/chan/chan_regs.sv",
    "rtl/chan/chan.sv",
    "rtl/spol/adc_port.sv",
    "rtl/spol/leg_station.sv",
    "rtl/spol/frame_ctrl.sv",
    "rtl/spol/xcorr.sv",
    "rtl/spol/accum.sv",
    "rtl/spol/calib_align.sv",
    "rtl/spol/calib_convert.sv",
    "rtl/spol/calib_norm.sv",
    "rtl/spol/calib_recip.sv",
    "rtl/spol/calib_round.sv",
    "rtl/spol/calib.sv",
    "rtl/spol/stokes_port.sv",
    "rtl/spol/spol_regs.sv",
    "rtl/spol/spol.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 32.0,
      "target_ns": 32.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "spol_tb",
    "files": [
      "tb/spol_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=r1",
      "+test=r3",
      "+test=r4",
      "+test=r5",
      "+test=r6",
      "+test=cases",
      "+test=blank"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spol_model.py",
  "macros": [
    "chan",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/spol.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
