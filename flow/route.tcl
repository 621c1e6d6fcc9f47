# Antennas, fill and detailed routing, then timing on extracted wires at SS and FF

source [file join [file dirname [info script]] settings.tcl]
load_corners global_route
read_constraints_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers

# antennas
# The kit's technology LEF has no antenna rules and the kit no diode cell, so the check on the
# global routes should find nothing, and anything it finds stops the stage.
set antenna_violations [check_antennas -report_file $flow_dir/route_antennas.rpt]
if {$antenna_violations} { error "route: $antenna_violations antenna violations on the global routes" }

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed routing
detailed_route -output_drc $flow_dir/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"
check_wiring
report_wire_length -summary

# The database and DEF are written before extraction, which drops the router's patches.
save_stage route

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners "detailed route, extracted"
report_clock_skew -clocks {clk ring_clk} -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $flow_dir/route_setup.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $flow_dir/route_hold.rpt
report_design_area
