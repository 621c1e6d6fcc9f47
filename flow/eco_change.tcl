# Functional ECO on a routed database: the patch's edits, placement of the new cells beside their
# logic, repair at SS and FF with sign-off's parasitics of the start, and routing of the changed nets

source [file join [file dirname [info script]] settings.tcl]

set eco $env(ECO_NAME)
set eco_dir $env(ECO_DIR)
set start_db $env(ECO_START_DB)
set start_signoff $env(ECO_START_SIGNOFF)
set patch $env(ECO_PATCH)

# both corners, with sign-off's extraction of the start
# The changed nets get estimates from their global routes; every other net keeps sign-off's values.
set_thread_count $thread_count
define_corners slow fast
foreach file $liberty_files { read_liberty -corner slow $file }
foreach file $liberty_files_fast { read_liberty -corner fast $file }
read_db $start_db
read_constraints_after_tree 1
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
read_signoff_parasitics $start_signoff slow
read_signoff_parasitics $start_signoff fast
report_corners "$eco start"

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

# start state: each net's pins, each cell's master and place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental

# edits of the patch
set added_cells {}
set added_registers {}
set spares_used {}
set removed_cells {}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "$::eco: no net $name" }
  return $net
}

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "$::eco: no cell $name" }
  return $inst
}

proc connect_pins {inst connections} {
  foreach {pin name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$::eco: [$inst getName] has no pin $pin" }
    $iterm disconnect
    $iterm connect [find_net $name]
  }
}

proc eco_new_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_add_cell {name master connections} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} { error "$::eco: no master $master" }
  set inst [odb::dbInst_create $::block $cell_master $name]
  connect_pins $inst $connections
  lappend ::added_cells $inst
}

proc eco_use_spare {name connections} {
  set inst [find_cell $name]
  $inst setDoNotTouch 0
  connect_pins $inst $connections
  lappend ::spares_used $name
}

proc eco_drive {net_name cell pin} {
  set net [find_net $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
  }
  set iterm [[find_cell $cell] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc eco_connect {cell pin net_name} {
  set iterm [[find_cell $cell] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

proc eco_remove_cell {name} {
  lappend ::removed_cells $name
  odb::dbInst_destroy [find_cell $name]
}

# New flops become scan flops, as every flop of the design is. Their clock, scan enable and chain
# place are chosen once they are placed.
proc eco_add_register {name master clock_source connections} {
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_S?L)$} $master -> edge size flavour]} {
    error "$::eco: register $name is a $master, which has no scan twin"
  }
  set twin [$::db findMaster SDF${edge}x${size}_$flavour]
  # The database keeps register names with escaped brackets, as read from the netlist.
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $::block $twin $name]
  connect_pins $inst [dict remove $connections CLK]
  lappend ::added_registers [list $inst $clock_source]
}

source $patch

# places of the new cells
# Each new cell goes to the centre of the cells that it connects to, twice over so that a chain of
# new cells settles between its ends. Nets of more than 16 pins are left out of the centre.
proc centre_of {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} { return "" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set new_cells [concat $added_cells [lmap item $added_registers { lindex $item 0 }]]
foreach pass {1 2} {
  foreach inst $new_cells {
    set centre [centre_of $inst]
    if {$centre eq ""} {
      if {$pass == 2} { error "$eco: [$inst getName] connects to nothing placed" }
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}

# clock, scan enable and chain place of each new flop
# A new flop hangs on the leaf net of its own clock, behind the same clock gate if it has one, whose
# sinks lie nearest to it. It takes the scan enable of the nearest scan flop of its domain and enters
# that flop's chain just ahead of it, so chains keep their domain and only grow by one.
proc clock_leaves {source} {
  set root [$::block findNet $source]
  set gate [$::block findInst $source]
  if {$gate ne "NULL"} {
    set root [[$gate findITerm GCLK] getNet]
  }
  if {$root eq "NULL"} { error "$::eco: no clock source $source" }
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set has_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] && [$iterm getMTerm] ne "NULL"} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} { lappend frontier $output }
      } elseif {[regexp {^SDF} $master]} {
        set has_flops 1
      }
    }
    if {$has_flops} { lappend leaves $net }
  }
  return $leaves
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] ox oy
  return [expr {abs($x - $ox) + abs($y - $oy)}]
}

foreach item $added_registers {
  lassign $item inst source
  set best ""
  set best_distance 0
  set nearest_flop ""
  foreach leaf [clock_leaves $source] {
    foreach iterm [$leaf getITerms] {
      set sink [$iterm getInst]
      if {![regexp {^SDF} [[$sink getMaster] getName]]} continue
      set d [distance $inst $sink]
      if {$best eq "" || $d < $best_distance} {
        set best $leaf
        set best_distance $d
        set nearest_flop $sink
      }
    }
  }
  if {$best eq ""} { error "$eco: no clock leaf for [$inst getName] from $source" }
  [$inst findITerm CLK] connect $best
  [$inst findITerm SE] connect [[$nearest_flop findITerm SE] getNet]
  [$inst findITerm SI] connect [[$nearest_flop findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} { error "$eco: [$inst getName] drives nothing" }
  [$nearest_flop findITerm SI] disconnect
  [$nearest_flop findITerm SI] connect $output
  puts "$eco: [$inst getName] on clock leaf [$best getName], ahead of [$nearest_flop getName] in its chain"
}

# slew and load of the nets that the change loads
# Every start cell is held as it is, so the repair can only size new cells and buffer new loads.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design
foreach inst $held { $inst setDoNotTouch 0 }

# nets whose pins changed since the start, or that meet a resized cell
proc changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name] && [lindex [dict get $::cells_before $name] 0] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
      }
    }
  }
  return $changed
}

# Legal places for the new cells alone, then routes for the changed nets. Fill goes in ahead of the
# router, as in the routing stage.
proc place_and_route {round} {
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
  set changed [changed_nets]
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "$::eco round $round: [dict size $changed] nets routed again"
  global_route -end_incremental
  filler_placement $::fill_cells
  global_connect
  detailed_route -output_drc $::eco_dir/route_drc_$round.rpt -droute_time_limit $::route_time_limit -verbose 1
  set violations [detailed_route_num_drvs]
  puts "$::eco round $round: $violations violations left by the router"
  if {$violations} { error "$::eco: the router left $violations violations" }
  check_wiring
}

# Timing on the routes: our extraction of every net, then sign-off's values of the start over every
# net that the change left alone.
proc time_change {label} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
  set names [open $::eco_dir/changed_nets.txt w]
  puts $names [join [dict keys [changed_nets]] \n]
  close $names
  foreach {corner file} {slow SS fast FF} {
    exec python3 scripts/spef_without $::start_signoff/parasitics/$file.spef $::eco_dir/changed_nets.txt \
      $::eco_dir/start_unchanged.spef
    read_spef -corner $corner $::eco_dir/start_unchanged.spef
  }
  file delete $::eco_dir/start_unchanged.spef
  report_corners $label
  return [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
}

place_and_route 1
lassign [time_change "$eco routed"] setup hold

# A second round repairs what the change broke, with only the repair's cells free to move.
if {$setup < 0 || $hold < $eco_hold_margin} {
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  if {$setup < 0} { repair_timing -setup -skip_cell_moves -sequence {size buffer} }
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -max_buffer_percent 1
  set_dont_use $hold_delay_cells
  place_and_route 2
  lassign [time_change "$eco repaired"] setup hold
}

# what changed against the start
set added 0
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    if {[[$inst getMaster] getName] ni $fill_cells} { incr added }
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
  if {$location ne [$inst getLocation] && ![string match *FILLER* $master] && ![string match DECAP* $master]} {
    lappend moved $name
  }
}
set summary [open $eco_dir/summary.txt w]
puts $summary "cells added $added"
puts $summary "registers added [llength $added_registers]"
puts $summary "spares used [llength $spares_used] [lsort $spares_used]"
puts $summary "cells removed [llength $removed_cells] [lsort $removed_cells]"
puts $summary "cells resized [llength $resized] [lsort $resized]"
puts $summary "cells moved [llength $moved] [lsort $moved]"
puts $summary "nets routed again [llength [split [string trim [read [open $eco_dir/changed_nets.txt]]] \n]]"
puts $summary [format "setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" $setup $hold]
close $summary
puts [read [open $eco_dir/summary.txt]]

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
