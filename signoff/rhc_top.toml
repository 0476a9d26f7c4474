include = ["signoff/rhc_top.limits.toml", "signoff/rhc_top.common.toml"]
design = "designs/rhc_top.json"

[vars]
layout = "build/rhc_top/final"

[files]
synth = "build/rhc_top/synth/rhc_top.v"
def = "$layout/rhc_top.def"
gds = "$layout/rhc_top.gds"

# DECKS
# The top's die is about 6 mm2. There the kit's extra rules ran for over two
# hours a part, and the well part was stopped without an answer. The main deck
# runs in full, as at a release. The extra rules run at each partition, and at
# the top in signoff/rhc_top_extra_rules.toml.
[decks]
extra_rules = false
