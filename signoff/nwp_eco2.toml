# Monarda-NWP, ECO 2 revision: the frozen design with the late changes up to ECO 2, signed off
# against its start
include = ["signoff/nwp.limits.toml", "signoff/nwp.common.toml"]
design = "build/eco2/design.json"

[vars]
stage = "final"

[files]
synth = "build/eco2/synth/nwp.v"
def = "build/eco2/$stage.def"
gds = "build/eco2/nwp.gds"

# The clock tree, the placement of every start cell, the pins and the outline stay as routed.
[frozen]
start = "build/eco1/final.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = []
reason = "set after the first run of the ECO stage"

# cells that the ECO adds or moves
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
