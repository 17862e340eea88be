{
  "top": "hamadan_fde",
  "files": [
    "rtl/fde_ahb.sv",
    "rtl/fde_bank_group.sv",
    "rtl/fde_bin.sv",
    "rtl/fde_canceller.sv",
    "rtl/fde_canceller_skid.sv",
    "rtl/fde_canceller_slicer.sv",
    "rtl/fde_canceller_tap.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_estimator.sv",
    "rtl/fde_estimator_divider.sv",
    "rtl/fde_fill.sv",
    "rtl/fde_input.sv",
    "rtl/fde_lane.sv",
    "rtl/fde_lane_butterfly.sv",
    "rtl/fde_lane_multiplier.sv",
    "rtl/fde_lane_position.sv",
    "rtl/fde_lane_saturate.sv",
    "rtl/fde_reg_bridge.sv",
    "rtl/fde_regs.sv",
    "rtl/fde_reset_sync.sv",
    "rtl/fde_sequencer.sv",
    "rtl/fde_sram_1p.sv",
    "rtl/fde_sram_2p.sv",
    "rtl/fde_sync.sv",
    "rtl/fde_twiddle_rom.sv",
    "rtl/hamadan_fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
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
    "top": "hamadan_fde_tb",
    "files": [
      "tb/fde_tb_pkg.sv",
      "tb/fde_tb_ahb_master.sv",
      "tb/fde_tb_source.sv",
      "tb/fde_tb_sink.sv",
      "tb/hamadan_fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "signoff/pending"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=resets",
      "+test=stalls",
      "+test=training",
      "+test=bounds",
      "+test=echoes",
      "+test=jobs",
      "+test=misses"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
