{
  "top": "rhc_top",
  "files": [
    "build/eco/src/rtl/rhc_pkg.sv",
    "build/eco/src/rtl/rhc_sram_256x64.sv",
    "build/eco/src/rtl/rhc_clock_gate.sv",
    "build/eco/src/rtl/rhc_clock_mux.sv",
    "build/eco/src/rtl/rhc_sync.sv",
    "build/eco/src/rtl/rhc_reset_sync.sv",
    "build/eco/src/rtl/rhc_bank.sv",
    "build/eco/src/rtl/rhc_shot_unit.sv",
    "build/eco/src/rtl/rhc_stencil_lane.sv",
    "build/eco/src/rtl/rhc_stencil.sv",
    "build/eco/src/rtl/rhc_stripe.sv",
    "build/eco/src/rtl/rhc_shot_buffer.sv",
    "build/eco/src/rtl/rhc_dispatch.sv",
    "build/eco/src/rtl/rhc_stripe_link.sv",
    "build/eco/src/rtl/rhc_dose_scale.sv",
    "build/eco/src/rtl/rhc_out_queue.sv",
    "build/eco/src/rtl/rhc_regs.sv",
    "build/eco/src/rtl/rhc_reg_port.sv",
    "build/eco/src/rtl/rhc_pll_ctrl.sv",
    "build/eco/src/rtl/rhc_top.sv"
  ],
  "inc": ["build/eco/src/rtl"],
  "clocks": [
    {"port": "ref_clk", "period_ns": 40, "target_ns": 40},
    {"port": "scan_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ref_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rhc_tb",
    "files": ["build/eco/src/views/rhc_pll_model.sv", "build/eco/src/tb/rhc_tb_reference.sv", "build/eco/src/tb/rhc_tb.sv"],
    "inc": ["build/eco/src/rtl"],
    "data": ["build/eco/src/tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=resets",
      "+test=regs",
      "+test=readout",
      "+test=boundary",
      "+test=vectors +cases=build/eco/src/tests/cases",
      "+test=diffusion_limit",
      "+test=held_resets",
      "+test=dose_clamped"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/rhc_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "rhc_pll", "rhc_stripe"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rhc_top/config.mk",
    "sdc": ["constraints/rhc_top.func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
