{
  "top": "snf_top",
  "files": [
    "rtl/snf_pkg.sv",
    "rtl/snf_sram_1p_512x64.sv",
    "rtl/snf_sram_1p_64x64.sv",
    "rtl/snf_sram_2p_512x32.sv",
    "rtl/snf_sram_2p_256x32.sv",
    "rtl/snf_clkgate.sv",
    "rtl/snf_rstsync.sv",
    "rtl/snf_fft_butterfly.sv",
    "rtl/snf_fft_bf2i_sram.sv",
    "rtl/snf_fft_bf2i.sv",
    "rtl/snf_fft_bf2ii.sv",
    "rtl/snf_fft_twiddle.sv",
    "rtl/snf_fft.sv",
    "rtl/snf_olap.sv",
    "rtl/snf_reorder.sv",
    "rtl/snf_tracker_logpow.sv",
    "rtl/snf_tracker.sv",
    "rtl/snf_mask_gain.sv",
    "rtl/snf_mask.sv",
    "rtl/snf_part_mult.sv",
    "rtl/snf_discard.sv",
    "rtl/snf_part_ctrl.sv",
    "rtl/snf_part.sv",
    "rtl/snf_adc_capture.sv",
    "rtl/snf_frontend.sv",
    "rtl/snf_median.sv",
    "rtl/snf_merge.sv",
    "rtl/snf_outbuf.sv",
    "rtl/snf_axi_slave.sv",
    "rtl/snf_regs.sv",
    "rtl/snf_top_link.sv",
    "rtl/snf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.62,
      "target_ns": 8.62
    },
    {
      "port": "axi_clk",
      "period_ns": 17.24,
      "target_ns": 17.24
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snf_tb",
    "files": [
      "tb/snf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=harmonics",
      "+test=stalls",
      "+test=overrun",
      "+test=median",
      "+test=axi",
      "+test=axi_reset",
      "+test=core_reset",
      "+test=both_resets",
      "+test=passthrough",
      "+test=saturation",
      "+test=drain"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/snf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "snf_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/snf_top/setup.tcl",
    "sdc": [
      "sdc/snf_top_func.sdc",
      "sdc/snf_top_func_case.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wire_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
