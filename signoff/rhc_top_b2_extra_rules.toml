include = ["signoff/rhc_top_b2.limits.toml", "signoff/rhc_top.shared.toml"]
design = "designs/rhc_top_b2.json"

patience = 2

# The kit's extra rules on the two-bank top's GDS, outside the release bars:
# signoff run signoff/rhc_top_b2_extra_rules.toml --only drc --out DIR
[vars]
layout = "build/rhc_top_b2/final"
partition = "build/rhc_stripe_b2/final"

[files]
synth = "build/rhc_top_b2/synth/rhc_top.v"
def = "$layout/rhc_top.def"
gds = "$layout/rhc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rhc_top_b2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rhc_top_b2.shift.sdc"]

# PARTITION
# Its bank macros need their own entry at this level too.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rhc_stripe"
lef = "$partition/rhc_stripe.lef"
gds = "$partition/rhc_stripe.gds"
lib = { slow = "$partition/rhc_stripe_slow.lib", typical = "$partition/rhc_stripe_typ.lib", fast = "$partition/rhc_stripe_fast.lib" }

[decks]
extra_rules = true
