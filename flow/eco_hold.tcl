# Hold ECO on the routed design, timed at FF alone with sign-off's parasitics, then incremental routing

source [file join [file dirname [info script]] settings.tcl]

# fast corner alone
# With both corners in one session the port budgets' reference registers were chosen on mixed
# arrivals, so FF is loaded alone and the budgets follow its tree. The wires are read from sign-off's
# extraction of the routed stage, since the flow's own extraction read hold up to 1 ps apart from it.
set_thread_count $thread_count
define_corners fast
foreach file $liberty_files_fast { read_liberty -corner fast $file }
read_db $flow_dir/leaves.odb
read_constraints_after_tree 1
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

read_signoff_parasitics $flow_dir/leaves_signoff fast
set before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "eco: hold at FF alone before repair, WNS %.1f ps" $before]

# repair
# Only the cells that hold repair adds may move, so the untouched placement stays as routed.
remove_fillers

# nets and cells before the repair
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [[$inst getMaster] getName] }

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -max_buffer_percent 1
set_dont_use $hold_delay_cells

# port buffers
# Setup repair can take out the buffer that buffer_ports put behind a functional input, which leaves
# the port's net on a logic pin. Such a port gets a buffer again, beside its first load.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set rebuffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(host_|fab_|ring_in_)} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads {}
  set logic 0
  foreach iterm [$net getITerms] {
    lappend loads $iterm
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} continue
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $port_buffer "port_rebuffer_$rebuffered"]
  set buffered [odb::dbNet_create $block "port_rebuffer_${rebuffered}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "port buffers: $name gets [$buffer getName] ahead of [llength $loads] loads"
  incr rebuffered
}
puts "port buffers: $rebuffered ports buffered again"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# The wires of every net whose pins changed, or that meets a resized cell, are taken off, so
# that the router lays them again.
set added 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set rewire {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set rewire $name $net }
}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set rewire [$net getName] $net }
  }
}
dict for {name net} $rewire {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $added cells added, [llength $resized] resized, [dict size $rewire] nets routed again"
global_route -end_incremental

# fill and detailed routing
# Fill goes in ahead of the router, as in the routing stage, so that the router sees every cell.
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $flow_dir/final_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"
check_wiring

save_stage final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "eco: hold at FF alone after repair, WNS %.1f ps" $after]
