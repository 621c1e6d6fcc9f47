# Clock insertion delay and skew of one stage at one corner, one corner a session
# usage (make skew): SKEW_STAGE=final SKEW_CORNER=slow|typical|fast SKEW_PARASITICS=extracted SKEW_OUT=FILE

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {SKEW_STAGE SKEW_CORNER SKEW_PARASITICS SKEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock skew: $name is not set" }
}
set stage $::env(SKEW_STAGE)
set corner $::env(SKEW_CORNER)
set parasitics $::env(SKEW_PARASITICS)
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} { error "clock skew: no corner $corner, only [dict keys $corner_tags]" }
if {![file exists $flow_dir/$stage.odb]} { error "clock skew: no database $flow_dir/$stage.odb" }

# one corner
set_thread_count $thread_count
foreach file $liberty_files {
  set file [regsub {_SS_} $file "_[dict get $corner_tags $corner]_"]
  if {![file exists $file]} { error "clock skew: no Liberty file $file" }
  read_liberty $file
}
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
foreach file $sdc_files { read_sdc $file }
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted { extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing }
  default { error "clock skew: parasitics must be placement, global_routing or extracted, not $parasitics" }
}

# A standing tree has a root buffer at each clock pin. Without it the timer still propagates the
# clock, through one net of thousands of pins, and gives figures that mean nothing.
foreach clock {clk ring_clk} {
  set bterm [[ord::get_db_block] findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock skew: no port $clock" }
  set pins [llength [[$bterm getNet] getITerms]]
  if {$pins > 4} { error "clock skew: $clock drives $pins pins straight from its port, so no tree stands at $stage" }
}

# skew between related registers, derates and CRPR included, as the timer reads it
set related {}
foreach clock {clk ring_clk} {
  with_output_to_variable text { report_clock_skew -clocks $clock -digits 3 }
  if {![regexp {([-0-9.]+) setup skew} $text -> value]} { error "clock skew: no setup skew of $clock in:\n$text" }
  dict set related $clock $value
}

# insertion delay at every register clock pin, without derates
# Clock gates are left out, since they sit ahead of their registers on purpose. The SRAMs count
# as sinks of clk, since they hang on its register tree.
unset_timing_derate
set out [open $::env(SKEW_OUT) w]
foreach clock {clk ring_clk} {
  set latencies {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "clock skew: [get_full_name $pin] has no arrival of $clock"
    }
    lappend latencies $arrival
  }
  if {[llength $latencies] < 2} { error "clock skew: $clock reaches [llength $latencies] register clock pins" }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  if {$high <= 0.0} { error "clock skew: $clock has no insertion delay at $stage, so it is ideal" }
  set line [format "%-8s %-8s %-12s sinks %6d  insertion %6.1f %6.1f %6.1f ps (min mean max)  spread %5.1f ps  related skew %5.1f ps" \
              $corner $clock $stage [llength $latencies] $low $mean $high [expr {$high - $low}] [dict get $related $clock]]
  puts $line
  puts $out $line
}
close $out
