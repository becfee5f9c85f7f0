{
  "top": "imbabura_sic",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/engine_accumulator.sv",
    "rtl/engine_divider.sv",
    "rtl/engine_lane.sv",
    "rtl/engine_multiplier.sv",
    "rtl/engine_product_tree.sv",
    "rtl/engine_term.sv",
    "rtl/engine_term_store.sv",
    "rtl/inverse_engine.sv",
    "rtl/canceller_divider.sv",
    "rtl/capture.sv",
    "rtl/descriptor_store.sv",
    "rtl/beamformer.sv",
    "rtl/canceller.sv",
    "rtl/sequencer.sv",
    "rtl/register_port.sv",
    "rtl/imbabura_sic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imbabura_sic_tb",
    "files": [
      "tb/imbabura_sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=users",
      "+test=boundary",
      "+test=strong",
      "+test=channel_error",
      "+test=fast",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=regmap",
      "+test=disable",
      "+test=extremes",
      "+test=sparse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/imbabura_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/imbabura_sic.sdc"
    ]
  },
  "goal": {
    "figure": "window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FUNCTIONAL"
  ]
}
