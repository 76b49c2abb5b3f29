{
  "top": "chan",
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
    "rtl/chan/chan.sv"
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
    "top": "chan_tb",
    "files": [
      "tb/chan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/chan"
    ],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=refused",
      "+test=runstop",
      "+test=missing",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chan_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/chan.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
