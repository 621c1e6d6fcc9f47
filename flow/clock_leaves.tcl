# Clock leaves of the routed design that pass the clock slew limit at TT are split, and the changed
# nets routed again
# The tree builder meets its slew target on estimated wires. A leaf whose sinks spread along a row
# beside the macros can come out of routing far over it (89.7 ps at TT on a BUFx8 with 35 sinks
# over 42 um, where a BUFx16f alone still gave 77 ps), so such a leaf gets a second buffer on the
# same input net, which takes the sinks farthest from the first.

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
define_corners typical
foreach file $liberty_files { read_liberty -corner typical [regsub {_SS_} $file {_TT_}] }
read_db $flow_dir/route.odb
read_constraints_after_tree 1
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
# 10 ps inside the limit of 60 ps
set clock_leaf_slew 50

# leaf buffers whose register sinks pass the limit
proc worst_sink_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set split {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst isDoNotTouch]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set slew [worst_sink_slew $net]
  if {$slew > $clock_leaf_slew} {
    lappend split $inst
    puts [format "clock leaves: %s (%s, %d pins) reaches %.1f ps at TT" [$inst getName] \
            [[$inst getMaster] getName] [llength [$net getITerms]] $slew]
  }
}
puts "clock leaves: [llength $split] over $clock_leaf_slew ps at TT"

remove_fillers
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  dict set pins_before [$net getName] [lsort $pins]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental

# the farther half of each leaf's sinks moves to a copy of its buffer
set index 0
foreach inst $split {
  set net [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  set sinks {}
  # SRAM clock buffers stay on their leaf, where the tree stage hung them
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] isDoNotTouch]} continue
    lassign [[$iterm getInst] getLocation] sx sy
    lappend sinks [list [expr {abs($sx - $x) + abs($sy - $y)}] $iterm]
  }
  set sinks [lsort -integer -index 0 $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]

  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split_$index]
  set copy_net [odb::dbNet_create $block [$net getName]_split_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach item $far {
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $copy_net
    lassign [[$iterm getInst] getLocation] sx sy
    incr sum_x $sx
    incr sum_y $sy
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# the changed nets are routed again
set rewire 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rewire
  }
}
puts "clock leaves: $index buffers added, $rewire nets routed again"
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $flow_dir/leaves_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"
check_wiring

save_stage leaves

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set worst 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} { set worst [expr {max($worst, [worst_sink_slew $net])}] }
}
puts [format "clock leaves: worst sink slew at TT after the split %.1f ps" $worst]
if {$worst > $clock_leaf_slew} { error "clock leaves: a sink still reaches $worst ps" }
