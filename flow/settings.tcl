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
# fast corner, for hold from the clock tree on: the same cells at FF
set liberty_files_fast {}
foreach file $liberty_files {
  lappend liberty_files_fast [regsub {_SS_} $file {_FF_}]
}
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
set macro_spacing 0.072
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
set port_buffer_cell BUFx2_ASAP7_75t_L
set notch_clearance 0.1

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
# At a 21.6 um mesh pitch the bottom rows of the east channels read 4.3% of drop; at 10.8, 1.9%.
set mesh_width 1.6
set mesh_pitch 10.8
# M6 and M7 straps lie under the mesh straps so that no via stacks from M8 down to M5. A stack left
# M6 pads 1.536 um tall, over the 0.64 um maximum, and V7 cuts short of M7 enclosure.
set m6_strap_width 0.288
set m7_strap_width 0.544
set cut_pitch_v6 0.078
set cut_pitch_v7 0.078
set cut_pitch_v8 0.114

# routing
set signal_layers M2-M7
set clock_layers M4-M7
# share of each layer's tracks that global routing keeps back for detailed routing's detours
set routing_adjustment 0.25
# Slew and load limits are repaired on the global routes with a margin in percent, since the
# extraction read a long two-pin net 5% over its slew limit where the routes' estimate had not.
set limit_margin 15
# Rows are filled before detailed routing, decaps first, so that the router sees every cell.
# Each Vt has fillers of its own, since a row's implant follows its cells.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
# A detailed route that has not converged in 90 minutes is stopped with its violations.
set route_time_limit 5400

# placement
# Scan flops, buffers and taps come on top of the sized 56%; the placed L is held under 65% for routing.
set place_density 0.65
set utilization_max 65

# clock tree
# Clock wires are estimated as M5 (19 ohm/um) rather than the platform's 51 ohm/um average, since
# the trunks run on M4 to M7 over the banks. Fast-edge buffers build the tree, the largest at the root.
set clock_wire_layer M5
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set sram_clock_buffer BUFx6f_ASAP7_75t_L
# Port registers must sit within 30 ps of the clock's mean arrival, so the whole tree gets 40 ps.
set clock_max_skew 40
# 60 ps at register clock pins at SS keeps them well under the 60 ps limit at typical.
set clock_max_slew 60
# The SRAMs ask 50 ps of hold at every corner, which their 10% check derate raises to 55. The
# inputs get 10 ps more than the clock's own 8 ps of hold uncertainty, for the routing to come.
set sram_hold_uncertainty 18
set hold_margin 0
# Hold repair may add buffers up to 40% of the cell count; its default of 20% stopped short.
set hold_buffer_percent 40
# Hold repair alone may use the kit's delay cells, which the general bar on *xp* cells would
# keep out. One of them replaces a chain of three to five BUFx2 ahead of an SRAM input.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# ECO 1 adds a reserve compare to the poster loop and spent 57 to 92 ps of its slack in two layouts,
# so the loop's ends are repaired with this much more setup uncertainty than the clock's 30 ps until
# the routes are laid.
set loop_reserve 70
# ECO stages on the routed design time with sign-off's own parasitics and the clock's 8 ps of hold
# uncertainty, and pad only the ends that miss this margin.
set eco_hold_margin 1

# stages
proc read_libraries {} {
  foreach file $::liberty_files { read_liberty $file }
}

# Clock pins of the poster loop's ends: the read selects, the poster's state and the CQ tail and phase
# (bits 16:8) of every queue-state entry
proc loop_end_clock_pins {} {
  set ends [get_cells {u_qsf.lane_select* u_poster.*}]
  foreach cell [get_cells u_qsf.g_entry*current*] {
    if {[regexp {current\[([0-9]+)\]} [get_full_name $cell] -> bit] && $bit >= 8 && $bit <= 16} {
      lappend ends $cell
    }
  }
  return [get_pins -of_objects $ends -filter "is_clock == 1"]
}

proc keep_loop_reserve {} {
  set_clock_uncertainty -setup [expr {30 + $::loop_reserve}] [loop_end_clock_pins]
}

proc load_stage {previous} {
  set_thread_count $::thread_count
  read_libraries
  read_db $::flow_dir/$previous.odb
  foreach file $::sdc_files { read_sdc $file }
  keep_loop_reserve
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

# From the clock tree on, setup is timed at SS and hold at FF. The kit has one set of wire
# values, so both corners share it.
proc load_corners {previous} {
  set_thread_count $::thread_count
  define_corners slow fast
  foreach file $::liberty_files { read_liberty -corner slow $file }
  foreach file $::liberty_files_fast { read_liberty -corner fast $file }
  read_db $::flow_dir/$previous.odb
  foreach file $::sdc_files { read_sdc $file }
  keep_loop_reserve
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

# Clocks are propagated behind the tree, and port budgets follow its mean arrival, so the SDC is
# read again once the tree stands. The SRAM inputs keep their extra hold margin until the routes are laid.
proc read_constraints_after_tree {{routed 0}} {
  set ::clock_tree_built 1
  foreach file $::sdc_files { read_sdc $file }
  set_propagated_clock [all_clocks]
  if {!$routed} {
    set_clock_uncertainty -hold $::sram_hold_uncertainty [sram_clock_pins]
    keep_loop_reserve
  }
}

# sign-off's extraction of a routed stage, written by its parasitics check; one file serves every corner
proc read_signoff_parasitics {folder corner} {
  set spef $folder/parasitics/[dict get {slow SS fast FF} $corner].spef
  if {![file exists $spef]} { error "no sign-off parasitics $spef" }
  read_spef -corner $corner $spef
}

proc sram_clock_pins {} {
  set pins {}
  foreach master $::macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      lappend pins [get_pins -of_objects $cell -filter "is_clock == 1"]
    }
  }
  return $pins
}

proc report_corners {stage} {
  set setup_wns [sta::worst_slack_scene [sta::find_scene slow] max]
  set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
  set hold_wns [sta::worst_slack_scene [sta::find_scene fast] min]
  set hold_tns [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]
  puts [format "%s: setup at SS WNS %.1f ps TNS %.1f ps, hold at FF WNS %.1f ps TNS %.1f ps" $stage \
          [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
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
