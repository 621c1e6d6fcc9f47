# Monarda-NWP, the specification's limits
kind = "block"
kit = "asap7"

# the planned size
cells = 85000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# added to each macro's simulated power
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 1.5

# core clock, 1.05 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# register ring, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# host front end, across the chip
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# fabric transport engine, abutting
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# sustained 4 KB writes, the lower of the two directions
[[goal]]
figure = "bench_throughput_pct"
min = 94.0

# uncontended, accepting handshake to completion valid
[[goal]]
figure = "bench_local_latency_cycles"
max = 7

[[goal]]
figure = "bench_remote_latency_cycles"
max = 7

# outline at RTL freeze: the L whose core the synthesized cells and macros fill to the
# specification's starting 56%, a 352.944 x 254.88 um bounding box with its northeast quarter removed
[[goal]]
figure = "die_area_um2"
max = 90000
