# Picture of a placed or routed DEF, for the README
# Run by openroad with DEF_FILE and IMAGE_FILE set.
source flow/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros and the wires of M5 to M7, without the lower layers and the mesh
set hidden {}
foreach layer {M1 M2 M3 M4 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.2 {*}$hidden $::env(IMAGE_FILE)
