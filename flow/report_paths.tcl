# Placed slack through the queue-state loop and the bank buses, by path constraints
# The loop is reported through its read-mux selects and data, into the entry write enables, and
# into the late select at the entry flops, as in "GPU-accelerated Critical Path Generation with
# Path Constraints", Section III (-from, -through and -to).

source [file join [file dirname [info script]] settings.tcl]
load_stage place
# reported against the clock's own uncertainty, without the loop reserve that repair works to
unset_clock_uncertainty -setup [loop_end_clock_pins]
estimate_parasitics -placement

set report $flow_dir/paths.rpt
set summary $flow_dir/paths.txt
set out [open $summary w]

proc worst {out label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "no path for $label"
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  puts $out [format "%-28s %8.1f ps  %s -> %s" $label $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance} {*}$args >> $::report
}

file delete $report

# queue-state read muxes: the one-hot lane selects and the entries' fields they pick
set lane_selects [get_cells u_qsf.lane_select*]
set entry_outputs [get_pins -of_objects [get_cells u_qsf.g_entry*current*] -filter "direction == output"]
worst $out "read mux select" -from $lane_selects
worst $out "read mux data" -through $entry_outputs

# write enables: the entry clock gates, then the late credit select at the entry flops
set gate_enables [get_pins u_qsf.g_entry*.u_clock_gate.u_cell/ENA]
set entry_inputs [get_pins -of_objects [get_cells u_qsf.g_entry*current*] -filter "direction == input && name == D"]
worst $out "entry gate enable" -to $gate_enables
worst $out "entry late select" -from $lane_selects -to $entry_inputs

# poster loop back to the lane registers
worst $out "poster loop" -from $lane_selects -to [get_cells u_qsf.lane_select*]

# bank buses: the write bus into the bank input registers, the read bus out of the group registers
set bank_inputs [get_pins -of_objects [get_cells u_buffer.g_bank*.data*] -filter "direction == input && name == D"]
set group_outputs [get_pins -of_objects [get_cells u_buffer.read_data_*] -filter "direction == output"]
worst $out "bank write bus" -to $bank_inputs
worst $out "bank read bus" -through $group_outputs

close $out
puts [read [open $summary]]
