# Monarda-NWP, ECO 1 revision: the frozen design with the late changes up to ECO 1, signed off
# against its start
include = ["signoff/nwp.limits.toml", "signoff/nwp.common.toml"]
design = "build/eco1/design.json"

# The timing audit of the func mode at SS times each of the 1,007 input ports in turn on one thread.
# On the routed base it had timed 836 of them when the default 60 minutes ran out.
patience = 6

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
