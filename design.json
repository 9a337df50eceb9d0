{
  "top": "cepheus_rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_sync.sv",
    "rtl/rce_reset_sync.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_sram_256x64.sv",
    "rtl/rce_pixel_in.sv",
    "rtl/rce_vlift.sv",
    "rtl/rce_hlift_level.sv",
    "rtl/rce_hlift.sv",
    "rtl/rce_quant.sv",
    "rtl/rce_scale.sv",
    "rtl/rce_rice_state.sv",
    "rtl/rce_estimator.sv",
    "rtl/rce_rate_ctrl.sv",
    "rtl/rce_coef_store.sv",
    "rtl/rce_coder.sv",
    "rtl/rce_packer.sv",
    "rtl/rce_feedthrough.sv",
    "rtl/rce_ring_node.sv",
    "rtl/rce_regs.sv",
    "rtl/cepheus_rce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cepheus_rce_tb",
    "files": ["tb/cepheus_rce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=linerate", "+test=backtoback", "+test=flat", "+test=noise", "+test=smalltarget", "+test=toggle", "+test=resets", "+test=markers", "+test=ring", "+test=gaps", "+test=escape"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rce_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/cepheus_rce.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Analysis and Architecture Design of Lifting Based DWT and EBCOT for JPEG 2000, Section II", "JPEG 2000 Part 1, Annex F"]}
}
