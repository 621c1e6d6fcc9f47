# Global placement, timing driven, with a buffer at every port, then buffering and a first setup repair

source [file join [file dirname [info script]] settings.tcl]
load_stage scan

set_routing_layers -signal $signal_layers -clock $clock_layers
buffer_ports
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup

save_stage global_place
