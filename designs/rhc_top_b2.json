{
  "top": "rhc_top",
  "files": [
    "rtl/rhc_pkg.sv",
    "rtl/rhc_sram_256x64.sv",
    "rtl/rhc_sram_512x64.sv",
    "rtl/rhc_clock_gate.sv",
    "rtl/rhc_clock_mux.sv",
    "rtl/rhc_sync.sv",
    "rtl/rhc_reset_sync.sv",
    "rtl/rhc_bank.sv",
    "rtl/rhc_shot_unit.sv",
    "rtl/rhc_stencil_lane.sv",
    "rtl/rhc_stencil.sv",
    "rtl/rhc_stripe.sv",
    "rtl/rhc_shot_buffer.sv",
    "rtl/rhc_dispatch.sv",
    "rtl/rhc_stripe_link.sv",
    "rtl/rhc_dose_scale.sv",
    "rtl/rhc_out_queue.sv",
    "rtl/rhc_regs.sv",
    "rtl/rhc_reg_port.sv",
    "rtl/rhc_pll_ctrl.sv",
    "rtl/rhc_top.sv"
  ],
  "inc": ["rtl"],
  "defines": {"RHC_TWO_BANKS": 1, "RHC_STENCIL_CELLS": 2},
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
    "files": ["views/rhc_pll_model.sv", "tb/rhc_tb_reference.sv", "tb/rhc_tb.sv"],
    "inc": ["rtl"],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=resets",
      "+test=regs",
      "+test=readout",
      "+test=boundary",
      "+test=vectors",
      "+test=held_resets",
      "+test=dose_clamped",
      "+test=gain_at_issue",
      "+test=latency_saturation",
      "+test=reset_race"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rhc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "rhc_pll", "rhc_stripe"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rhc_top/config.mk",
    "sdc": ["constraints/rhc_top_b2.func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
