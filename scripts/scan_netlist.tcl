# Gate netlist of a placed design, and the length and inversion of each of its scan chains

set design [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : "$::env(FLOW_DIR)/place.odb"}]
set netlist_file $::env(NETLIST_FILE)
set chains_file $::env(CHAINS_FILE)
set order_file $::env(ORDER_FILE)
if {![file readable $design]} { error "cannot read $design" }

read_db $design
set block [ord::get_db_block]

# inversion of a cell that a scan path may pass through, empty for any other cell
proc pass_through {master} {
  if {[regexp {^(BUF|HB)} $master]} { return 0 }
  if {[regexp {^(INV|CKINV)} $master]} { return 1 }
  return ""
}

# Follows a net through buffers and inverters to the one SI pin or scan output that it feeds.
# Repair may have put the SI pin behind a buffer of the functional fanout, so the whole tree is searched.
proc next_stage {start chain} {
  set found {}
  set pending [list [list $start 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversion
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port $bterm $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversion]
        continue
      }
      set invert [pass_through $master]
      if {$invert eq "" || $pin ne "A"} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend pending [list [$output getNet] [expr {$inversion ^ $invert}]]
    }
  }
  if {[llength $found] != 1} {
    error "chain $chain: net [$start getName] leads to [llength $found] scan inputs or outputs"
  }
  return [lindex $found 0]
}

# one chain for each scan_in port
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match "scan_in\\\[*" [$bterm getName]]} { incr chain_count }
}
if {!$chain_count} { error "no scan_in ports" }

# trace every chain
set on_chain {}
set reference {}
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan ports for chain $chain" }
  set net [$scan_in getNet]
  if {$net eq "NULL"} { error "scan_in\[$chain\] is not connected" }

  set length 0
  set inversion 0
  while 1 {
    lassign [next_stage $net $chain] kind object path_inversion
    set inversion [expr {$inversion ^ $path_inversion}]
    if {$kind eq "port"} {
      if {[$object getName] ne [$scan_out getName]} { error "chain $chain ends on [$object getName]" }
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} { error "chain $chain meets $name a second time" }
    dict set on_chain $name $chain
    lappend order "$chain $length [string map {\\ {}} $name]"
    incr length
    # the flop drives QN only
    set inversion [expr {$inversion ^ 1}]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} { error "chain $chain stops at $name, whose QN is not connected" }
  }
  lappend reference "$chain $length $inversion"
  puts "chain $chain: $length flops, inverts $inversion"
}

# every scan flop lies on a chain
set off_chain {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
if {[llength $off_chain]} { error "[llength $off_chain] scan flops lie on no chain, such as [lindex $off_chain 0]" }
puts "scan flops on chains: [dict size $on_chain]"

set channel [open $chains_file w]
puts $channel [join $reference "\n"]
close $channel
set channel [open $order_file w]
puts $channel [join $order "\n"]
close $channel

# Taps, fill and decap cells have no function and no simulation model, so they are dropped
# before the netlist is written.
set dropped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || !$signal_pins} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
write_verilog $netlist_file
puts "wrote $netlist_file without $dropped taps, fill and decap cells"
