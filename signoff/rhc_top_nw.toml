include = ["signoff/rhc_top_nw.limits.toml", "signoff/rhc_top.common.toml"]
design = "designs/rhc_top.json"

# The derivative top with the notch at the north-west: the same design, bench
# and partition as rhc_top, laid out by the same scripts with NOTCH_CORNER = nw.
[vars]
layout = "build/rhc_top_nw/final"

[files]
synth = "build/rhc_top/synth/rhc_top.v"
def = "$layout/rhc_top.def"
gds = "$layout/rhc_top.gds"

# DECKS
# As rhc_top: the main deck in full, and the kit's extra rules in a run of
# their own (signoff/rhc_top_extra_rules.toml with -D layout=build/rhc_top_nw/final).
[decks]
extra_rules = false
