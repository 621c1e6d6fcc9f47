# Hand-off views of the routed block, one corner a session (HANDOFF_CORNER is slow or fast)

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(HANDOFF_CORNER)
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

# libraries of one corner
# With both corners loaded, the fast view took the slow corner's clock-to-output and hid hold
# misses at the top, so each corner's view is written in a session of its own.
# The shift session writes only that mode's constraints, at the slow corner.
set mode_sdc_files $sdc_files
switch -- $corner {
  slow { set corner_liberty_files $liberty_files }
  fast { set corner_liberty_files $liberty_files_fast }
  shift {
    set corner_liberty_files $liberty_files
    set mode_sdc_files {constraints/nwp_shift.sdc constraints/nwp_interfaces.sdc}
  }
  default { error "handoff: HANDOFF_CORNER is '$corner', not slow, fast or shift" }
}
set_thread_count $thread_count
define_corners $corner
foreach file $corner_liberty_files { read_liberty -corner $corner $file }
read_db $flow_dir/final.odb

# parasitics
if {$corner ne "shift"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  write_spef $handoff_dir/nwp_$corner.spef
}

# constraints without drivers
# The timing model adds the clock port's driver to every arc, so we read copies without set_driving_cell.
set clock_tree_built 1
foreach file $mode_sdc_files {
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

if {$corner eq "shift"} {
  write_sdc -no_timestamp $handoff_dir/nwp_shift.sdc
  exit
}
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

  # The notch's keep-out comes off and the L is blocked whole on M1 to M8, so that the top sees the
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
  foreach name {M1 M2 M3 M4 M5 M6 M7 M8} {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach box $body {
      odb::dbObstruction_create $block $layer {*}[lmap value $box { expr {round($value * $dbu)} }]
    }
  }

  write_abstract_lef $handoff_dir/nwp.lef

  # M9 holds only the supply straps, which are the block's supply pins and take the chip's bumps from
  # above. The abstract writer blocks the straps too, so its M9 obstruction is replaced by one that
  # covers the L except each strap and 1 um round it (the wide-metal spacing). The top can then cover
  # a strap exactly and reach it by V9 and Pad.
  set m9 [[ord::get_db_tech] findLayer M9]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] eq $m9} {
          lappend straps [lmap value [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] { expr {double($value) / $dbu} }]
        }
      }
    }
  }
  if {![llength $straps]} { error "handoff: no supply straps on M9" }
  set gap 1.0
  set rects {}
  foreach box $body {
    lassign $box x0 y0 x1 y1
    set columns {}
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 + $gap <= $x0 || $sx0 - $gap >= $x1 || $sy1 + $gap <= $y0 || $sy0 - $gap >= $y1} continue
      lappend columns [list [expr {$sx0 - $gap}] [expr {$sx1 + $gap}] [expr {max($sy0, $y0) - $gap}] [expr {min($sy1, $y1) + $gap}]]
    }
    set x $x0
    foreach column [lsort -real -index 0 $columns] {
      lassign $column cx0 cx1 cy0 cy1
      if {$cx0 > $x} { lappend rects [list $x $y0 $cx0 $y1] }
      if {$cy0 > $y0} { lappend rects [list [expr {max($cx0, $x0)}] $y0 [expr {min($cx1, $x1)}] $cy0] }
      if {$cy1 < $y1} { lappend rects [list [expr {max($cx0, $x0)}] $cy1 [expr {min($cx1, $x1)}] $y1] }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < $x1} { lappend rects [list $x $y0 $x1 $y1] }
  }
  set source [open $handoff_dir/nwp.lef]
  set lines [split [read $source] \n]
  close $source
  set kept {}
  set in_obstruction 0
  set in_m9 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set in_m9 [expr {$layer eq "M9"}]
      if {$in_m9} {
        lappend kept $line
        foreach rect $rects { lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect] }
        set replaced 1
        continue
      }
    }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0; set in_m9 0 }
    if {$in_m9 && [regexp {^\s*RECT\M} $line]} continue
    lappend kept $line
  }
  if {!$replaced} { error "handoff: no M9 obstruction in the abstract" }
  set sink [open $handoff_dir/nwp.lef w]
  puts -nonewline $sink [join $kept \n]
  close $sink
}
