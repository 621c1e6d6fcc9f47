# Monarda-NWP, ECO 2 revision: the frozen design with the late changes up to ECO 2, signed off
# against its start
include = ["signoff/nwp.limits.toml", "signoff/nwp.common.toml"]
design = "build/eco2/design.json"

# The timing audit of the func mode at SS times each of the 1,007 input ports in turn on one thread.
# On the routed base it had timed 836 of them when the default 60 minutes ran out.
patience = 6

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
# ECO 2's three new flops join clock leaves, and the gates that its patch leaves dead are removed
# (build/eco2/summary.txt)
# The new flops' names hold brackets, which the layout writes escaped; each is listed both as written
# and unescaped.
except = ["u_ring.control[14]$_DFFE_PP_", "u_ring.control_register[14]$_DFFE_PP_",
  "u_ring.transfer_control[14]$_DFFE_PP_", 'u_ring.control\[14\]$_DFFE_PP_',
  'u_ring.control_register\[14\]$_DFFE_PP_', 'u_ring.transfer_control\[14\]$_DFFE_PP_',
  "u_intake._06543_", "u_intake._06545_", "u_intake._06546_", "u_ring._12861_", "u_ring._12862_",
  "u_ring._12863_", "u_ring._12864_", "u_ring._12911_", "u_ring._12912_", "u_ring._13284_",
  "u_ring._13377_"]
reason = "ECO 2 adds one CONTROL bit in the ring node, its held copy and the core's captured copy, each on a leaf of its own clock, and replaces the intake's kind terms and the CONTROL read-back, whose old gates drive nothing after it"

# cells that the ECO adds or moves
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
