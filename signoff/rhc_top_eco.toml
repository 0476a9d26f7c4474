include = ["signoff/rhc_top.limits.toml", "signoff/rhc_top.common.toml"]
design = "designs/rhc_top_eco.json"

[vars]
layout = "build/eco/final"

[files]
synth = "build/eco/synth/rhc_top.v"
def = "$layout/rhc_top.def"
gds = "$layout/rhc_top.gds"

# DECKS
# As the base top: the kit's extra rules run apart (signoff/rhc_top_extra_rules.toml).
[decks]
extra_rules = false

# FROZEN
# The base's routed top. The ECO connects spare cells that the base already
# holds and routes only the nets that it changes, so every cell and fill cell
# stays where it was (base_layers), with ports, pins, pin order and outline.
# The layers below are held unchanged: Cont, and TopVia1 to TopMetal2. The
# change needs Metal1 to Metal5 with Via1 to Via4: Metal1 and Via1 reach the
# spares' pins and take the freed ties' stubs off, and the nets that the
# change reads in the register block and the dose scaling already run on
# Metal2 to Metal5, where the router adds their branches and routes again
# the nets that lose a pin.
[frozen]
start = "build/rhc_top/final/rhc_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 adds STATUS[4] DOSE_CLAMPED from the base's spare cells, as a metal-only ECO on its routed top"

# ECO TARGETS
# No cell is added, moved, resized or removed. The change file maps to seven
# spare gates and one spare flop. Each gate output is a new net (7); the nets
# that the change reads and that gain a load are at most the eight layout
# signals that it names plus the spare flop's output, which the chain already
# reads (9); each freed spare input leaves a tie net, at most one for each of
# the 16 inputs that the change connects. That is at most 32 nets routed again.
[[goal]]
figure = "cells_added"
max = 0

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
figure = "nets_rerouted"
max = 32
