include = ["signoff/mirid_rsc.limits.toml", "signoff/mirid_rsc.sources.toml", "signoff/mirid_rsc.common.toml"]

# Revision 2: the patched sources and the top after its metal-only ECO (make rev2-eco)
design = "build/rev2/design.json"

[vars]
lane_views = "build/rsc_lane/views"

[files]
synth = "build/rev2/mirid_rsc/synth.v"
def = "build/rev2/mirid_rsc/final.def"
gds = "build/rev2/mirid_rsc/final.gds"

# The base is release 1.3's routed top, which the same build makes from the
# frozen sources
[frozen]
start = "build/mirid_rsc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
reason = "revision 2 changes two constants by rewiring spare cells placed in release 1.3, so every cell, pin, tree and supply stays"

# ECO bounds: no cell added, removed, moved or resized, and under 0.1% of the
# base's 74,699 nets rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 75
