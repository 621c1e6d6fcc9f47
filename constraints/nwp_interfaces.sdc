# Monarda-NWP interfaces, read after the mode's clocks, in ps and fF

source /opt/signoff/sdc.tcl

set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set fabric_inputs [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports fab_* -filter "direction == output"]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

# drivers and loads
# Each interface is timed with the weakest driver of its class, so that the chip may use any driver
# of that class. The host front end reaches the block through BUFx4-class repeaters and about
# 100 um of wire. The transport engine abuts both notch edges, and the neighbouring ring node's
# flops drive the ring pins through a short wire.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n ring_rst_n ring_id* scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $host_inputs
set_load 12 $host_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $fabric_inputs
set_load 4 $fabric_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $ring_inputs
set_load 6 $ring_outputs
set_load 6 [get_ports scan_out*]

# host front end
set host_clock [at_mean_arrival clk]
set_input_delay {*}$host_clock -max 430 $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set_output_delay {*}$host_clock -max 430 $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# fabric transport engine
set fabric_clock [at_mean_arrival clk]
set_input_delay {*}$fabric_clock -max 335 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 335 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# register ring
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan ports
# Chains 0 to 15 hold the core's flops and chain 16 the ring's, each timed on its own clock. The
# tester's path through the chip takes 40% of the period (4 ns in shift). In func the ports are idle.
set ring_scan [get_ports {scan_in[16] scan_out[16]}]
set core_scan_in [get_ports scan_in*]
set core_scan_out [get_ports scan_out*]
foreach port $ring_scan {
  set core_scan_in [delete_from_list $core_scan_in $port]
  set core_scan_out [delete_from_list $core_scan_out $port]
}
set scan_clock [at_mean_arrival clk]
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$scan_clock -max $scan_budget $core_scan_in
set_input_delay {*}$scan_clock -min 0 $core_scan_in
set_output_delay {*}$scan_clock -max $scan_budget $core_scan_out
set_output_delay {*}$scan_clock -min 0 $core_scan_out
set ring_scan_clock [at_mean_arrival ring_clk]
set ring_scan_budget [expr {0.4 * [get_property [get_clocks ring_clk] period]}]
set_input_delay {*}$ring_scan_clock -max $ring_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$ring_scan_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_scan_clock -max $ring_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$ring_scan_clock -min 0 [get_ports {scan_out[16]}]

# resets
# Both resets are asynchronous at their pins and reach only the reset synchronizers: the first stage
# in their own domain and the clears in the other. We bound that wire to one core period and drop hold
# and removal, which the synchronizers make safe.
set_max_delay -ignore_clock_latency 952 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring node number
# ring_id is tied at the chip level and never moves while the clocks run, so only its wire is bounded.
set_max_delay -ignore_clock_latency 4000 -from [get_ports ring_id*]
set_false_path -hold -from [get_ports ring_id*]

# ring and core crossings
# Configuration and status cross by a four-phase handshake through two-flop synchronizers, and the data
# is held while the request is up. We bound every such path to one core period and drop its hold check.
set_max_delay -ignore_clock_latency 952 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 952 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
