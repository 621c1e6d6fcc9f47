# Power grid: rails on M1 and M2, M5 straps over the whole core, M6 to M9 mesh, pins on M9

source [file join [file dirname [info script]] settings.tcl]
load_stage pins

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M5 straps run at one pitch over cells, macros and channels alike, so the short rail pieces in
# every channel reach the mesh, and so do the macros' M4 supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
  -offset [expr {$m5_strap_pitch / 2}]

# mesh
# M6 runs under each M8 strap and M7 under each M9 strap, so every via joins two adjacent layers.
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays break the deck's cut spacing above M5, hence the cut pitches.
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_v7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# macros: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name macros -macro -default -halo $macro_row_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
