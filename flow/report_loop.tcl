# Routed setup slack of the poster loop at SS, per lane, by path constraints
# Each lane's loop starts at its one-hot read selects, runs through the queue-state read mux and the
# poster's credit check, and ends at the CQ tail and phase flops of every entry (the write-back), at
# the poster's own state, or at the next read selects, as in "GPU-accelerated Critical Path Generation
# with Path Constraints", Section III (-from, -through and -to).

source [file join [file dirname [info script]] settings.tcl]

set database $env(LOOP_DB)
set summary $env(LOOP_OUT)
set report [file rootname $summary].rpt

set_thread_count $thread_count
define_corners slow
foreach file $liberty_files { read_liberty -corner slow $file }
read_db $database
read_constraints_after_tree 1

# Sign-off's own extraction when it is given, else ours with the same rules
if {[info exists env(LOOP_SPEF)] && $env(LOOP_SPEF) ne ""} {
  read_spef -corner slow $env(LOOP_SPEF)
  set parasitics "sign-off's [file tail $env(LOOP_SPEF)]"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set parasitics "extracted by the flow"
}

proc worst {out label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "no path for $label"
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  puts $out [format "%-30s %8.1f ps  %s -> %s" $label $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} {*}$args >> $::report
  return $slack
}

file delete $report
set out [open $summary w]
puts $out "poster loop at SS, [file tail $database], parasitics $parasitics"

# CQ tail (bits 16:9) and phase (bit 8) of each entry's state word
set write_back {}
foreach cell [get_cells u_qsf.g_entry*current*] {
  if {[regexp {current\[([0-9]+)\]} [get_full_name $cell] -> bit] && $bit >= 8 && $bit <= 16} {
    lappend write_back [get_pins -of_objects $cell -filter "direction == input && name == D"]
  }
}
if {[llength $write_back] != 9 * 34} {
  error "expected 306 CQ tail and phase flops, found [llength $write_back]"
}
set poster_state [get_pins -of_objects [get_cells u_poster.*] -filter "direction == input && name == D"]

set queues [expr {[llength [get_cells u_qsf.lane_select*]] / 2}]
set least {}
foreach lane {0 1} {
  set selects {}
  foreach cell [get_cells u_qsf.lane_select*] {
    regexp {lane_select\[([0-9]+)\]} [get_full_name $cell] -> bit
    if {$bit / $queues == $lane} { lappend selects $cell }
  }
  lappend least [worst $out "lane $lane write-back" -from $selects -to $write_back]
  lappend least [worst $out "lane $lane poster state" -from $selects -to $poster_state]
  lappend least [worst $out "lane $lane next read select" -from $selects -to [get_cells u_qsf.lane_select*]]
}
puts $out [format "poster loop worst                %8.1f ps" [tcl::mathfunc::min {*}$least]]
close $out
puts [read [open $summary]]
