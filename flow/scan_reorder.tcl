# Scan chains reordered by clock leaf, once the tree stands
# Stitched by place alone, 12,800 of the 28,300 shift paths ran between flops on different leaf
# nets, and 7,058 of them needed hold buffers, against none of the 15,500 paths within a leaf.
# Each chain keeps its flops, but they now follow leaf by leaf: leaves in the order in which the
# chain first meets them, and within a leaf each next flop the nearest one left. A synchronizer's two stages stay
# together, first stage first. Sourced by cts.tcl before timing repair.

set block [ord::get_db_block]

# the one SI pin or scan output behind a net, through buffers and inverters
proc scan_successor {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
        continue
      }
      if {$pin ne "A" || ![regexp {^(BUF|INV|HB)} $master]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      # the port's own buffer stays, and takes the new last flop
      set to_port 0
      foreach bterm [$output getBTerms] { if {[string match "scan_out*" [$bterm getName]]} { set to_port 1 } }
      if {$to_port} {
        lappend found [list tail $iterm]
        continue
      }
      lappend ::scan_path_cells $inst
      lappend pending $output
    }
  }
  if {[llength $found] != 1} { error "scan reorder: net [[lindex $net 0] getName] leads to [llength $found] scan inputs" }
  return [lindex $found 0]
}

proc unit_position {inst} {
  return [lrange [[$inst findITerm CLK] getAvgXY] 1 2]
}

set scan_path_cells {}
set chain 0
set moved 0
set segments 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {

  # the chain as stitched
  set members {}
  set net [$scan_in getNet]
  while 1 {
    lassign [scan_successor $net] kind object
    if {$kind ne "flop"} break
    lappend members $object
    set net [[$object findITerm QN] getNet]
  }
  set tail $object

  # units and their leaves
  set leaf_order {}
  set units {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    set unit [list $inst]
    if {[string match "*.first_stage*" [$inst getName]]} {
      incr index
      lappend unit [lindex $members $index]
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $units $leaf]} { lappend leaf_order $leaf }
    dict lappend units $leaf $unit
  }
  set ordered {}
  set here [unit_position [lindex [lindex $members 0] 0]]
  foreach leaf $leaf_order {
    set left [dict get $units $leaf]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $left]} {incr index} {
        set position [unit_position [lindex [lindex $left $index] 0]]
        set distance [expr {abs([lindex $position 0] - [lindex $here 0]) + abs([lindex $position 1] - [lindex $here 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered {*}$unit
      set here [unit_position [lindex $unit end]]
    }
  }
  incr segments [llength $leaf_order]

  # stitch again, QN straight to the next SI
  set from [$scan_in getNet]
  foreach inst $ordered old $members {
    if {$inst ne $old} { incr moved }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $from
    set from [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $from
  incr chain
}

# buffers and inverters that fed only the old shift paths
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst [lsort -unique $scan_path_cells] {
    set output [[$inst findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      set loads [llength [$output getBTerms]]
      foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    }
    if {$loads} { lappend kept $inst; continue }
    foreach iterm [$inst getITerms] { if {[$iterm getSigType] eq "SIGNAL"} { $iterm disconnect } }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    set again 1
  }
  set scan_path_cells $kept
}
puts "scan reorder: $chain chains, $segments leaf segments, $moved flops moved, $removed shift-path buffers removed"
