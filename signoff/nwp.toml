# Monarda-NWP sign-off, one flat level
include = "signoff/nwp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/nwp.v"
def = "build/flow/route.def"
gds = "build/flow/nwp.gds"

[[mode]]
name = "func"
sdc = ["constraints/nwp_func.sdc", "constraints/nwp_interfaces.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nwp_shift.sdc", "constraints/nwp_interfaces.sdc"]

# port drivers and loads, and the budgets of the shift mode
# The host front end sits across the chip (a strong repeater and a long wire), the transport engine
# abuts the notch edges, and the ring runs to the neighbouring node.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "host_*"
driver = "BUFx8_ASAP7_75t_L"
load_ff = 12

[[timing.port]]
name = "fab_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

# In shift the functional ports keep their functional delays.
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# scan ports, 40% of the period: 0.38 ns idle in func, 4 ns in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# The kit ships no usable model for either SRAM, so the project's own stand in.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asynchronous at its pin and passes a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets off while it shifts, and no chain runs through a reset synchronizer"

# strap
[[crossing]]
scheme = "static"
from = ["ring_id"]
reason = "ring_id is tied at the chip level and never changes while the clocks run"

# ring and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request*", "u_ring.config_ack*", "u_ring.config_loaded*", "u_ring.status_request*", "u_ring.status_ack*"]
reason = "four-phase request and acknowledge flags of the configuration and status transfers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_*", "u_ring.status_copy*", "u_ring.nsid_table*", "u_ring.ns_refused*"]
reason = "held words, loaded only on a synchronized request and stable until its acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by place, so the RTL ties scan_out low"
