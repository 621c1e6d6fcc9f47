# Timing of the final design on extracted wires, one corner a session (TIMING_CORNER is slow or fast)

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(TIMING_CORNER)
switch -- $corner {
  slow { set corner_liberty_files $liberty_files; set check max; set label "setup at SS" }
  fast { set corner_liberty_files $liberty_files_fast; set check min; set label "hold at FF" }
  default { error "final timing: TIMING_CORNER is '$corner', not slow or fast" }
}
set_thread_count $thread_count
define_corners $corner
foreach file $corner_liberty_files { read_liberty -corner $corner $file }
read_db $flow_dir/final.odb
read_constraints_after_tree 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set scene [sta::find_scene $corner]
puts [format "final, extracted, %s alone: WNS %.1f ps TNS %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]]
report_checks -path_delay $check -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $flow_dir/final_${corner}.rpt
