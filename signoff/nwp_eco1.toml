# Monarda-NWP, ECO 1 revision: the frozen design with the late changes up to ECO 1, signed off
# against its start
include = ["signoff/nwp.limits.toml", "signoff/nwp.common.toml"]
design = "build/eco1/design.json"

[vars]
stage = "final"

[files]
synth = "build/eco1/synth/nwp.v"
def = "build/eco1/$stage.def"
gds = "build/eco1/nwp.gds"

# The clock tree, the placement of every start cell, the pins and the outline stay as routed.
[frozen]
start = "build/flow/final.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]

# cells that the ECO adds or moves
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
