# Monarda-NWP sign-off, one flat level
include = ["signoff/nwp.limits.toml", "signoff/nwp.common.toml"]
design = "design.json"

# The timing audit of the func mode at SS times each of the 1,007 input ports in turn on one thread.
# On the routed base it had timed 836 of them when the default 60 minutes ran out.
patience = 6

# the routed stage that sign-off reads; the hold ECO takes its parasitics from the routing stage
[vars]
stage = "final"

[files]
synth = "build/flow/synth/nwp.v"
def = "build/flow/$stage.def"
gds = "build/flow/nwp.gds"
