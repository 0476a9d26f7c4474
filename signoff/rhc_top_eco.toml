include = ["signoff/rhc_top.limits.toml", "signoff/rhc_top.common.toml"]
design = "designs/rhc_top_eco.json"

[vars]
layout = "build/eco/final"

[files]
synth = "build/eco/synth/rhc_top.v"
def = "$layout/rhc_top.def"
gds = "$layout/rhc_top.gds"

# FROZEN
# Release 1.0's routed top. The ECO adds the new input logic of the DIFFUSION
# register beside the register, and every cell of release 1.0 stays where it was.
[frozen]
start = "build/rhc_top/final/rhc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["eco_*"]
reason = "eco_* are the cells of the DIFFUSION register's new input logic, added by the ECO"
