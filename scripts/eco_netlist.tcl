# Gate netlist of a routed database for the ECO patch: every port and every cell with a signal pin

set design $::env(DESIGN_DB)
set netlist_file $::env(NETLIST_FILE)
if {![file readable $design]} { error "cannot read $design" }

read_db $design
set block [ord::get_db_block]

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
puts "wrote $netlist_file without the cells [join [lsort $physical_masters] {, }]"
