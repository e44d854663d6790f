{
  "top": "moorhen_det",
  "files": [
    "build/eco/llr_clip/src/rtl/det_pkg.sv",
    "build/eco/llr_clip/src/rtl/det_clock_gate.sv",
    "build/eco/llr_clip/src/rtl/det_sram_64x28.sv",
    "build/eco/llr_clip/src/rtl/det_sram_64x256.sv",
    "build/eco/llr_clip/src/rtl/det_sram_256x32.sv",
    "build/eco/llr_clip/src/rtl/det_lane_io.sv",
    "build/eco/llr_clip/src/rtl/det_win_buf.sv",
    "build/eco/llr_clip/src/rtl/det_alpha_buf.sv",
    "build/eco/llr_clip/src/rtl/det_coef_bank.sv",
    "build/eco/llr_clip/src/rtl/det_bmu.sv",
    "build/eco/llr_clip/src/rtl/det_bm_join.sv",
    "build/eco/llr_clip/src/rtl/det_acs.sv",
    "build/eco/llr_clip/src/rtl/det_llr.sv",
    "build/eco/llr_clip/src/rtl/det_seq.sv",
    "build/eco/llr_clip/src/rtl/det_axi_regs.sv",
    "build/eco/llr_clip/src/rtl/moorhen_det.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "aclk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "moorhen_det_tb",
    "files": ["build/eco/llr_clip/src/tb/moorhen_det_tb.sv"],
    "inc": ["build/eco/llr_clip/src/tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=gaps",
      "+test=lanes",
      "+test=protocol",
      "+test=rst_core",
      "+test=rst_axi",
      "+test=rst_both +verilator+rand+reset+2 +verilator+seed+44",
      "+test=flush",
      "+test=axi",
      "+test=highsnr",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/moorhen_model/detector.py",
  "macros": ["fakeram7_64x28", "fakeram7_64x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/moorhen_det_func.sdc"]},
  "goal": {"figure": "throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
