{
  "top": "nettle_pse",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_sp_512x64.sv",
    "build/eco/src/rtl/sram_tp_256x32.sv",
    "build/eco/src/rtl/sram_tp_512x32.sv",
    "build/eco/src/rtl/smp_writer.sv",
    "build/eco/src/rtl/code_gen.sv",
    "build/eco/src/rtl/twiddle_rom.sv",
    "build/eco/src/rtl/fft_butterfly.sv",
    "build/eco/src/rtl/bank_xbar.sv",
    "build/eco/src/rtl/fft_ctrl.sv",
    "build/eco/src/rtl/spec_product.sv",
    "build/eco/src/rtl/coh_accum.sv",
    "build/eco/src/rtl/ncoh_accum.sv",
    "build/eco/src/rtl/peak_sorter.sv",
    "build/eco/src/rtl/ahb_regs.sv",
    "build/eco/src/rtl/cfg_cdc.sv",
    "build/eco/src/rtl/seg_sched.sv",
    "build/eco/src/rtl/nettle_pse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "nettle_pse_tb",
    "files": [
      "build/eco/src/tb/nettle_pse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=coh1",
      "+test=coh8",
      "+test=ncoh16",
      "+test=saturate",
      "+test=twosearch",
      "+test=ahb",
      "+test=overrun",
      "+test=fabric_reset",
      "+test=compute_reset",
      "+test=both_resets",
      "+test=reset_after_accept"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pse_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
