# Detailed placement, and timing at the slow corner

source [file join [file dirname [info script]] settings.tcl]
load_stage spares

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $flow_dir/place_timing.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

# first drop estimate, from the cells' own power without the SRAMs'
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
analyze_power_grid -net VDD
analyze_power_grid -net VSS

save_stage place
