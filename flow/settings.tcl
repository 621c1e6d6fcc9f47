# Flow settings, by stage, read by every stage script

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set thread_count $::env(THREADS)

# libraries: slow corner, LVT and SLVT
set lib_dir $platform/lib/NLDM
set liberty_files {}
foreach vt {L SL} {
  foreach group [list INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                   AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib] {
    lappend liberty_files $lib_dir/asap7sc7p5t_$group
  }
}
set macro_masters {fakeram_256x128 fakeram7_128x64}
foreach master $macro_masters { lappend liberty_files $lib_dir/$master.lib }
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach master $macro_masters { lappend lef_files $platform/lef/$master.lef }
set sdc_files {constraints/nwp_func.sdc constraints/nwp_interfaces.sdc}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHLx* DLLx*}

# floorplan
# The outline is an L: a 1.4:1 rectangle less its northeast quarter. Synthesis at NUM_QP = 34
# gives 13,508 um2 of standard cells; with the 16 + 2 macros (23,194 um2) they fill 56% of the L's core:
#   L core = (13,508 + 23,194) / 0.56 = 65,539 um2 = 0.75 * 1.4 * h^2,
#   so the core is h = 249.8 um high and w = 349.8 um wide,
# snapped to 116 steps of 2.16 um (250.56 um) by 6,496 sites (350.78 um), which gives 55.7%,
# plus the core margins.
# The south row of banks sets a floor on the width: 40 um of host strip, six banks of 48.5 um and the
# 15 um pin gap end at x = 345.9, so the core must reach at least that far.
set die_width 352.944
set die_height 254.88
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
# Core edges sit on the sites' and the M4 and M5 tracks' common step (2.16 um) in y and on the site
# step in x, so macros flush with the core have their pins on track.
set core_margin_x 1.08
set core_margin_y 2.16
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
# The notch's corner lies on the row and site grid, so rows end exactly at its edges.
set notch_x [expr {$core_x0 + round(($die_width / 2 - $core_x0) / $site_width) * $site_width}]
set notch_y [expr {$core_y0 + round(($die_height / 2 - $core_y0) / $row_height) * $row_height}]

# macros
set host_strip 40.0
set channel_width 15.0
set pin_gap_width 15.0
set macro_row_halo 0.5
# the command context pair ends 20 um short of the notch's west edge, just above its south edge
set context_x [expr {$notch_x - 68.5}]
set context_y [expr {$notch_y + 1.35}]
set mouth_depth 6.0
set mouth_density 40

# taps: every placed cell lies within 30 um of a tap, so taps stand at most 25 um apart in every row
set tap_master TAPCELL_ASAP7_75t_L
set tap_pitch 25.0

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M7}
set pin_depth 0.4
set notch_clearance 0.1

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
# At a 21.6 um mesh pitch the bottom rows of the east channels read 4.3% of drop; at 10.8, 1.9%.
set mesh_width 1.6
set mesh_pitch 10.8
set cut_pitch_v6 0.078
set cut_pitch_v8 0.114

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
# Scan flops, buffers and taps come on top of the sized 56%; the placed L is held under 65% for routing.
set place_density 0.65
set utilization_max 65

# stages
proc read_libraries {} {
  foreach file $::liberty_files { read_liberty $file }
}

proc load_stage {previous} {
  set_thread_count $::thread_count
  read_libraries
  read_db $::flow_dir/$previous.odb
  foreach file $::sdc_files { read_sdc $file }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one $master matching $pattern, found [llength $found]" }
  return [lindex $found 0]
}

proc bank_pattern {bank} { return "g_bank\\\\?\\\[$bank\\\\?\\\]" }

proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
}
