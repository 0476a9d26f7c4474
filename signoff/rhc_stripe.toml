include = ["signoff/rhc_stripe.limits.toml", "signoff/rhc_stripe.common.toml"]
design = "designs/rhc_stripe.json"

[vars]
layout = "build/rhc_stripe/final"

[files]
synth = "build/rhc_stripe/synth/rhc_stripe.v"
def = "$layout/rhc_stripe.def"
gds = "$layout/rhc_stripe.gds"

[[mode]]
name = "func"
sdc = ["constraints/rhc_stripe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rhc_stripe.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# COVERAGE
[[coverage.exclude]]
module = "rhc_stencil"
text = ["if (half == 1'(HALVES - 1)) begin"]
reason = "with four stencil cells a word takes one cycle, so half stays 0 and the slot advances every cycle"
