include = ["signoff/rhc_top.limits.toml", "signoff/rhc_top.common.toml"]
design = "designs/rhc_top_eco.json"

[vars]
layout = "build/eco/final"

[files]
synth = "build/eco/synth/rhc_top.v"
def = "$layout/rhc_top.def"
gds = "$layout/rhc_top.gds"

# FROZEN
# Release 1.0's routed top. The ECO adds five cells beside the DIFFUSION
# register and rewires its input logic; an added cell changes none of the kept
# items, so nothing is listed as an exception, and the goals below bound what
# was added and rerouted.
[frozen]
start = "build/rhc_top/final/rhc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 changes only the DIFFUSION register's input logic, as an ECO on release 1.0's routed top"

# ECO TARGETS
# No cell of release 1.0 is moved, resized or removed. The new logic needs at
# most eight cells: two for the new write select of bits 0 to 5, three for
# bit 6, two for bit 7 and one buffer. At most 24 nets are routed again: the
# outputs of those cells, the nets that feed them, the old select and D nets
# that lose loads, and the register outputs that gain them.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "nets_rerouted"
max = 24
