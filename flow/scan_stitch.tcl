# Scan chains, stitched by place after global placement
# The core's flops form 16 chains and the ring's flops one, on scan_in and scan_out 0 to 15 and 16.
# Flops follow a Hilbert curve over the die and each domain's list is cut into chains of equal length,
# so every chain keeps to one region. A synchronizer's two stages stay next to each other, first
# stage first, so its first stage feeds only its second and no chain ends on it. SI takes the
# previous flop's QN, so the chain inverts at every stage. The tie cells that held scan_out low go,
# and the nets that gained loads are repaired.

source [file join [file dirname [info script]] settings.tcl]
load_stage global_place

set block [ord::get_db_block]
set core_chains 16
set ring_chain 16

# clock domain of a flop: the port that its clock comes from, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[dict exists $::root_of [$net getName]]} { return [dict get $::root_of [$net getName]] }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
set root_of {}

# Hilbert curve index of a point on a grid of 2^order by 2^order cells
proc hilbert {x y order} {
  set n [expr {1 << $order}]
  set index 0
  for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} { set x [expr {$s - 1 - $x}]; set y [expr {$s - 1 - $y}] }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# scan flops by domain, a synchronizer's stages as one unit
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set order 10
set units {clk {} ring_clk {}}
set second_of {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^(.*\.u_[A-Za-z0-9_]*sync)\.second_stage(.*)$} $name -> sync bit]} {
    dict set second_of "$sync.first_stage$bit" $inst
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  dict set root_of [[[$inst findITerm CLK] getNet] getName] $port
  if {$port ni {clk ring_clk}} { error "flop $name is clocked from '$port'" }
  lassign [$inst getLocation] x y
  set key [hilbert [expr {($x - [$die xMin]) * ((1 << $order) - 1) / $span}] \
                   [expr {($y - [$die yMin]) * ((1 << $order) - 1) / $span}] $order]
  dict lappend units $port [list $key $inst]
}

proc chain_members {unit_list} {
  set members {}
  foreach unit $unit_list {
    set inst [lindex $unit 1]
    lappend members $inst
    set name [$inst getName]
    if {[dict exists $::second_of $name]} { lappend members [dict get $::second_of $name] }
  }
  return $members
}

# Removes the cells that only fed a port's old net, back to the tie cells.
proc drop_dead_driver {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { odb::dbNet_destroy $net; return }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set next [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    foreach iterm [$inst getITerms] { if {[$iterm getSigType] eq "SIGNAL"} { $iterm disconnect } }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch {members index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan ports for chain $index" }
  set from [$scan_in getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $from
    set from [[$inst findITerm QN] getNet]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $from
  drop_dead_driver $old
}

set core [lsort -integer -index 0 [dict get $units clk]]
set per_chain [expr {int(ceil([llength $core] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set members [chain_members [lrange $core [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
  stitch $members $chain
  lappend lengths [llength $members]
}
set ring [chain_members [lsort -integer -index 0 [dict get $units ring_clk]]]
stitch $ring $ring_chain
lappend lengths [llength $ring]
puts "scan chains: [llength $lengths], flops [join $lengths { }]"

# The new SI loads and the wires to scan_out hang on functional nets, so those are buffered again.
estimate_parasitics -placement
repair_design
repair_timing -setup

save_stage stitch
