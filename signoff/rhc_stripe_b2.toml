include = ["signoff/rhc_stripe_b2.limits.toml", "signoff/rhc_stripe.common.toml"]
design = "designs/rhc_stripe_b2.json"

# The two-bank partition: rhc_stripe at the grade's defines, laid out as a
# variant of the partition's flow.
[vars]
layout = "build/rhc_stripe_b2/final"

[files]
synth = "build/rhc_stripe_b2/synth/rhc_stripe.v"
def = "$layout/rhc_stripe.def"
gds = "$layout/rhc_stripe.gds"

# Shift runs at the scan clock's period in both grades.
[[mode]]
name = "func"
sdc = ["constraints/rhc_stripe_b2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rhc_stripe.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The four-bank wrapper is read with the rest of the RTL, so its macro needs
# an entry too, though this grade places none.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
