# Global routing on M2 to M7, the congestion read first, then repair on the routes at SS and FF

source [file join [file dirname [info script]] settings.tcl]
load_corners cts
read_constraints_after_tree

# routes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
# The first pass may not end in overflow. If it does, it is routed again with the overflow
# accepted, so that the congestion map can still be drawn, and the stage stops.
set overflow [catch {global_route -congestion_report_file $flow_dir/congestion.rpt} message]
if {$overflow} {
  global_route -allow_congestion -congestion_report_file $flow_dir/congestion.rpt
}

# congestion
# The routes of this first pass are written out before any repair moves them, so the map and the
# count at the line between the arms show the floorplan's own demand.
write_global_route_segments $flow_dir/global_route.segments
set report [open $flow_dir/congestion.rpt]
set crowded [llength [lsearch -all [split [read $report] \n] "*violation type*"]]
close $report
puts "global route: $crowded places over the adjusted capacity in congestion.rpt"
if {$overflow} { error "global route: overflow, so no detailed routing ($message)" }

estimate_parasitics -global_routing
report_corners "global route, before repair"

# repair on the routes
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_corners "global route, after repair"
report_clock_skew -clocks {clk ring_clk} -digits 1
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $flow_dir/global_route_setup.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $flow_dir/global_route_hold.rpt
report_design_area
write_guides $flow_dir/global_route.guide

save_stage global_route
