include = ["signoff/rhc_top.limits.toml", "signoff/rhc_top.common.toml"]
design = "designs/rhc_top.json"
patience = 2

# The kit's extra rules on the top's GDS, outside the release bars:
# signoff run signoff/rhc_top_extra_rules.toml --only drc --out DIR
# A partition whose GDS passed drc and lvs in a run of its own is read as a
# black box, so its extra rules come from signoff/rhc_stripe.toml.
[vars]
layout = "build/rhc_top/final"

[files]
synth = "build/rhc_top/synth/rhc_top.v"
def = "$layout/rhc_top.def"
gds = "$layout/rhc_top.gds"

[decks]
extra_rules = true
