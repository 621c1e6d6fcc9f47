# Functional gate netlist of a stage database, for the equivalence check

set design $::env(DESIGN_DB)
set netlist_file $::env(NETLIST_FILE)
if {![file readable $design]} { error "cannot read $design" }

read_db $design
set block [ord::get_db_block]

# scan outputs off, the chains stay
# This must come before the first write_verilog, which fixes the list of ports.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match "scan_out\\\[*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {!$removed} { error "$design has no scan_out ports" }

# Taps, fillers and decaps have only supply pins and no function, so they are left out.
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical_masters} continue
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {!$signal_pins} { lappend physical_masters $name }
}

write_verilog -remove_cells $physical_masters $netlist_file
puts "wrote $netlist_file without $removed scan outputs and the cells [join [lsort $physical_masters] {, }]"
