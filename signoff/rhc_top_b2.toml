include = ["signoff/rhc_top_b2.limits.toml", "signoff/rhc_top.shared.toml"]
design = "designs/rhc_top_b2.json"

# The two-bank grade's top: rhc_top at the grade's defines, laid out by the
# same scripts as a variant of the top's flow on the two-bank partition.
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

# DECKS
# As rhc_top: the main deck in full, without the kit's extra rules, which
# take hours on a top of this size.
[decks]
extra_rules = false
