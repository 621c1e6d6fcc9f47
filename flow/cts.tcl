# Clock trees for clk and ring_clk from their pins in the south gap, then repair at SS and FF

source [file join [file dirname [info script]] settings.tcl]
load_corners place

set block [ord::get_db_block]

# a buffer at every output port
# Scan outputs were joined to their chains' last flops after the ports got their buffers, and
# where such a flop also feeds logic the port met that logic with nothing between.
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set index 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [llength [$net getITerms]] == 1 && [string match BUF* [[$driver getMaster] getName]]} continue
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$index]
  set port_net [odb::dbNet_create $block port_net_$index]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[lrange [$bterm getFirstPinLocation] 1 2]
  $buffer setPlacementStatus PLACED
  puts "clock tree: buffer at output [$bterm getName]"
  incr index
}
global_connect
detailed_placement

# SRAM clock pins off the net
# Left on the net, the SRAMs would get a macro tree of their own, balanced apart from the
# registers that write and read them. We take them off here and put them on the register tree
# once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "macro [$inst getName] has no clock net" }
  if {[[$iterm getNet] getName] ne "clk"} { error "[$inst getName] is clocked by [[$iterm getNet] getName], not clk" }
  lappend sram_clocks $iterm
  $iterm disconnect
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins taken off"

# trees
# Both clocks enter at the south gap between banks 2 and 3, next to the inner corner, so the root
# buffer stands at the pin and the trunks reach either arm over the banks on M4 to M7.
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# leaves of the register tree
# A leaf is a net driven by a tree buffer that reaches register clock pins, and whose way back to
# clk passes buffers alone, so that no clock gate stands between the SRAM and the pin.
proc ungated_clk_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isClocked] && [$master isSequential] && ![string match ICG* [$master getName]]} { incr registers }
  }
  if {!$registers || ![ungated_clk_net $net]} continue
  lappend leaves [list $inst {*}[lrange [[$inst findITerm Y] getAvgXY] 1 2]]
}
if {![llength $leaves]} { error "clock tree: no leaf of clk found for the SRAMs" }
puts "clock tree: [llength $leaves] ungated leaves of clk"

# a leaf buffer of its own for each SRAM
# An SRAM clock pin loads 25 fF, as much as a whole leaf of registers. Put on a register leaf, it
# made that leaf and the SRAM the latest sinks of the tree (40 ps late, 65 ps of slew). So each
# SRAM gets its own leaf buffer, fed from the net that feeds the nearest register leaf, and its
# clock arrives with its registers'.
set dbu [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach iterm $sram_clocks {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  set macro [[$iterm getInst] getName]
  puts [format "clock tree: %s from %s, beside leaf %s %.1f um away" $macro [$feed getName] [$best getName] \
          [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement
report_cts -out_file $flow_dir/cts_tree.rpt

# scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]
global_connect
detailed_placement

# constraints behind the tree
read_constraints_after_tree
estimate_parasitics -placement
report_corners "clock tree, before repair"
foreach scene {slow fast} {
  report_clock_skew -clocks {clk ring_clk} -scenes $scene -digits 1
  report_clock_latency -clocks {clk ring_clk} -scenes $scene -digits 1
}

# repair
# Setup is repaired first, then hold, which adds delay cells mostly ahead of the SRAM inputs and
# the short register-to-register paths of the scan chains.
repair_timing -setup
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "clock tree, after repair"
foreach scene {slow fast} {
  report_clock_skew -clocks {clk ring_clk} -scenes $scene -digits 1
  report_clock_latency -clocks {clk ring_clk} -scenes $scene -digits 1
}
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $flow_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $flow_dir/cts_hold.rpt
report_design_area

save_stage cts
