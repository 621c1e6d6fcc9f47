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
# the gates that the patch leaves dead, removed by the ECO stage (build/eco1/summary.txt)
except = ["_11793_", "_11805_", "_13126_", "rebuffer13023", "remap13194"]
reason = "ECO 1 replaces the lane commit logic at its rectification points, and these gates of the old logic drive nothing after it"

# cells that the ECO adds or moves
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
