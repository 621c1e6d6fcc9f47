# Hand-off views of the routed block, one corner a session (HANDOFF_CORNER is slow or fast)

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(HANDOFF_CORNER)
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

# libraries of one corner
# With both corners loaded, the fast view took the slow corner's clock-to-output and hid hold
# misses at the top, so each corner's view is written in a session of its own.
switch -- $corner {
  slow { set corner_liberty_files $liberty_files }
  fast { set corner_liberty_files $liberty_files_fast }
  default { error "handoff: HANDOFF_CORNER is '$corner', not slow or fast" }
}
set_thread_count $thread_count
define_corners $corner
foreach file $corner_liberty_files { read_liberty -corner $corner $file }
read_db $flow_dir/final.odb

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $handoff_dir/nwp_$corner.spef

# constraints without drivers
# The timing model adds the clock port's driver to every arc, so we read copies without set_driving_cell.
set clock_tree_built 1
foreach file $sdc_files {
  set source [open $file]
  set text [read $source]
  close $source
  set copy $flow_dir/handoff_${corner}_[file tail $file]
  set sink [open $copy w]
  puts -nonewline $sink [regsub -all {(?n)^[ \t]*set_driving_cell\M(?:[^\n]*\\\n)*[^\n]*} $text {}]
  close $sink
  read_sdc $copy
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing view
write_timing_model -scene $corner -library_name nwp_$corner $handoff_dir/nwp_$corner.lib

# constraints as read, netlist and abstract, from the slow session alone
if {$corner eq "slow"} {
  write_sdc -no_timestamp $handoff_dir/nwp.sdc
  set source [open $handoff_dir/nwp.sdc]
  set written [read $source]
  close $source
  if {[string match *set_driving_cell* $written]} { error "handoff: a driving cell is left in nwp.sdc" }

  write_verilog -remove_cells [concat $fill_cells $tap_master] $handoff_dir/nwp.v

  # The notch's keep-out comes off and the L is blocked whole on M1 to M9, so that the top sees the
  # notch free for the transport engine and keeps its own wires off the block. The database is not saved.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= round($notch_x * $dbu) && [$box yMin] >= round($notch_y * $dbu)} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set body [list [list 0 0 $die_width $notch_y] [list 0 $notch_y $notch_x $die_height]]
  foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach box $body {
      odb::dbObstruction_create $block $layer {*}[lmap value $box { expr {round($value * $dbu)} }]
    }
  }
  write_abstract_lef $handoff_dir/nwp.lef
}
