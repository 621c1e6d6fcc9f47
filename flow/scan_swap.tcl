# Scan flops: every plain flop becomes its scan twin in place, by odb
# DFFHQNx1..x3 become SDFHx1..x3 and DFFLQNx1..x3 become SDFLx1..x3, in the same threshold flavour.
# Both kinds store D and drive only QN, so the function is unchanged; a chain taken from QN to the
# next SI inverts at every stage, which the scan patterns must allow for. No chain runs through a
# reset synchronizer, so that the reset pins alone reset the logic: those of each reset's own domain
# are plain flops skipped here, and those into the other domain have a clear and no twin. The stock
# swap command fails on this kit, so each flop is rebuilt under its own name with its nets.

source [file join [file dirname [info script]] settings.tcl]
load_stage pdn

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^u_[a-z_]*reset[a-z_]*\.(first|second)_stage} [$inst getName]]} continue
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_S?L)$} [$master getName] -> edge size flavour]} continue
  set twin [[ord::get_db] findMaster SDF${edge}x${size}_$flavour]
  if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}
puts "scan flops: $swapped swapped"
global_connect

save_stage scan
