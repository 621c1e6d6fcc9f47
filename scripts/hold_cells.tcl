# Hold cells of a routed database by the endpoint that each chain of them feeds

set design $::env(DESIGN_DB)
read_db $design
set block [ord::get_db_block]

# the loads at the end of a chain of hold cells
proc chain_ends {inst} {
  set ends {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match hold* [$load getName]]} {
      lappend ends {*}[chain_ends $load]
    } else {
      lappend ends $iterm
    }
  }
  return $ends
}

set counts [dict create sram 0 flop_data 0 flop_scan 0 other 0]
set total 0
set sram_pins [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set kind other
  foreach end [chain_ends $inst] {
    set master [[$end getInst] getMaster]
    set pin [[$end getMTerm] getName]
    if {[$master isBlock]} {
      set kind sram
      dict set sram_pins "[[$end getInst] getName]/$pin" 1
      break
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      set kind [expr {$pin eq "SI" ? "flop_scan" : "flop_data"}]
    }
  }
  dict incr counts $kind
}

set macro_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { incr macro_inputs }
  }
}
puts [format "hold cells %d: ahead of SRAM inputs %d (on %d of %d connected SRAM inputs), flop data %d, flop scan inputs %d, other %d" \
        $total [dict get $counts sram] [dict size $sram_pins] $macro_inputs [dict get $counts flop_data] [dict get $counts flop_scan] [dict get $counts other]]
