# Spare cells beside the units that the late changes touch, after global placement
# Each group sits at the centre of its unit's cells, with its inputs tied low and dont_touch set, so
# that an ECO can wire it up where the change lands. Flops are left out: new flops join the clock tree.

source [file join [file dirname [info script]] settings.tcl]
load_stage stitch

set block [ord::get_db_block]
set spare_units {u_qsf u_poster u_intake u_ring}
set spare_cells {NAND2x1 4 NOR2x1 4 INVx1 4 BUFx2_ 2 AND2x2 2 OR2x2 2 AO22x1 2 OAI21x1 2 XOR2x1 2}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]

foreach unit $spare_units {
  # centre of the unit's placed cells
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [$inst getName]] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} { error "no placed cells of $unit" }
  set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

  set tie [odb::dbInst_create $block $tie_master SPARE_${unit}_tie]
  set tie_net [odb::dbNet_create $block SPARE_${unit}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation {*}$centre
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set index 0
  foreach {cell number} $spare_cells {
    set master [[ord::get_db] findMaster [string trimright $cell _]_ASAP7_75t_L]
    if {$master eq "NULL"} { error "no cell $cell" }
    for {set copy 0} {$copy < $number} {incr copy} {
      set spare [odb::dbInst_create $block $master SPARE_${unit}_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$spare findITerm [$mterm getName]] connect $tie_net
        }
      }
      $spare setLocation {*}$centre
      $spare setPlacementStatus PLACED
      $spare setDoNotTouch 1
      incr index
    }
  }
  puts "spares: [expr {$index + 1}] cells at $unit"
}
global_connect

save_stage spares
