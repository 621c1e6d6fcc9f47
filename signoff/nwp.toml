# Monarda-NWP sign-off, one flat level
include = ["signoff/nwp.limits.toml", "signoff/nwp.common.toml"]
design = "design.json"

# the routed stage that sign-off reads; the hold ECO takes its parasitics from the routing stage
[vars]
stage = "final"

[files]
synth = "build/flow/synth/nwp.v"
def = "build/flow/$stage.def"
gds = "build/flow/nwp.gds"
