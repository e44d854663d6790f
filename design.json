{
  "top": "moorhen_det",
  "files": [
    "rtl/det_pkg.sv",
    "rtl/det_clock_gate.sv",
    "rtl/det_sram_64x28.sv",
    "rtl/det_sram_64x256.sv",
    "rtl/det_sram_256x32.sv",
    "rtl/det_lane_io.sv",
    "rtl/det_win_buf.sv",
    "rtl/det_alpha_buf.sv",
    "rtl/det_coef_bank.sv",
    "rtl/det_bmu.sv",
    "rtl/det_bm_join.sv",
    "rtl/det_acs.sv",
    "rtl/det_llr.sv",
    "rtl/det_seq.sv",
    "rtl/det_axi_regs.sv",
    "rtl/moorhen_det.sv"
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
    "files": ["tb/moorhen_det_tb.sv"],
    "inc": ["tb"],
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
