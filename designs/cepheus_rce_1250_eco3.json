{
  "top": "cepheus_rce",
  "files": [
    "build/eco3/rtl/rce_pkg.sv",
    "build/eco3/rtl/rce_sync.sv",
    "build/eco3/rtl/rce_reset_sync.sv",
    "build/eco3/rtl/rce_clock_gate.sv",
    "build/eco3/rtl/rce_sram_256x64.sv",
    "build/eco3/rtl/rce_pixel_in.sv",
    "build/eco3/rtl/rce_vlift.sv",
    "build/eco3/rtl/rce_hlift_level.sv",
    "build/eco3/rtl/rce_hlift.sv",
    "build/eco3/rtl/rce_quant.sv",
    "build/eco3/rtl/rce_scale.sv",
    "build/eco3/rtl/rce_rice_state.sv",
    "build/eco3/rtl/rce_estimator.sv",
    "build/eco3/rtl/rce_rate_ctrl.sv",
    "build/eco3/rtl/rce_coef_store.sv",
    "build/eco3/rtl/rce_coder.sv",
    "build/eco3/rtl/rce_packer.sv",
    "build/eco3/rtl/rce_feedthrough.sv",
    "build/eco3/rtl/rce_ring_node.sv",
    "build/eco3/rtl/rce_regs.sv",
    "build/eco3/rtl/cepheus_rce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "cepheus_rce_tb",
    "files": [
      "build/eco3/tb/cepheus_rce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=linerate",
      "+test=backtoback",
      "+test=flat",
      "+test=noise",
      "+test=smalltarget",
      "+test=toggle",
      "+test=resets",
      "+test=markers",
      "+test=ring",
      "+test=gaps",
      "+test=escape"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rce_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cepheus_rce.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Analysis and Architecture Design of Lifting Based DWT and EBCOT for JPEG 2000, Section II",
      "JPEG 2000 Part 1, Annex F"
    ]
  }
}
