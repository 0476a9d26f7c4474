include = ["signoff/rhc_top.limits.toml", "signoff/rhc_top.common.toml"]
design = "designs/rhc_top.json"

[vars]
layout = "build/rhc_top/final"

[files]
synth = "build/rhc_top/synth/rhc_top.v"
def = "$layout/rhc_top.def"
gds = "$layout/rhc_top.gds"
