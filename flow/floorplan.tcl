# Floorplan: the L outline, macros by query, rows, keep-outs and taps

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
foreach file $lef_files { read_lef $file }
read_libraries
read_verilog $flow_dir/synth/nwp.v
link_design nwp
foreach file $sdc_files { read_sdc $file }
source $platform/setRC.tcl

# die and core
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_site {x} {
  expr {$::core_x0 + ceil(($x - $::core_x0) / $::site_width - 1e-6) * $::site_width}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# A pair is two macros mirrored about their shared channel: the low half to the west in MY, so both
# pin edges face the channel. Origins stay on the site grid, so a pair steps by a whole number of sites.
proc pair_offset {master} {
  expr {ceil(([lindex [master_size $master] 0] + $::channel_width) / $::site_width) * $::site_width}
}

set channels {}
proc place_pair {master owner x y} {
  lassign [master_size $master] width height
  set lo [find_macro $master "${owner}.*u_sram_lo"]
  set hi [find_macro $master "${owner}.*u_sram_hi"]
  set x_hi [expr {$x + [pair_offset $master]}]
  place_macro -macro_name [$lo getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$hi getName] -location [list $x_hi $y] -orientation R0 -exact
  $lo setPlacementStatus FIRM
  $hi setPlacementStatus FIRM
  lappend ::channels [list [expr {$x + $width}] $y $x_hi [expr {$y + $height}]]
}

lassign [master_size fakeram_256x128] bank_width bank_height
set pair_width [expr {[pair_offset fakeram_256x128] + $bank_width}]
# Neighbouring pairs keep the M4 spacing of wide metal apart, since the macros' obstructions
# reach their edges. On the site step alone they stood 0.02 um apart, and the router flagged
# every such pair (Metal Spacing on M4).
set pair_pitch [expr {ceil(($pair_width + $macro_spacing) / $site_width) * $site_width}]

# banks 0 to 2 from the host strip east, banks 3 to 5 flush with the east edge, the pin gap between
set west_x [snap_site $host_strip]
set east_x [expr {$core_x0 + floor(($core_x1 - $pair_width - 2 * $pair_pitch - $core_x0) / $site_width + 1e-6) * $site_width}]
set west_end [expr {$west_x + 2 * $pair_pitch + $pair_width}]
if {$east_x - $west_end < $pin_gap_width} {
  error "die too narrow: the pin gap between banks 2 and 3 is [format %.2f [expr {$east_x - $west_end}]] um"
}
foreach bank {0 1 2} {
  place_pair fakeram_256x128 [bank_pattern $bank] [expr {$west_x + $bank * $pair_pitch}] $core_y0
}
foreach bank {3 4 5} {
  place_pair fakeram_256x128 [bank_pattern $bank] [expr {$east_x + ($bank - 3) * $pair_pitch}] $core_y0
}

# banks 6 and 7 flush with the north edge of the west arm
set north_y [expr {$core_y1 - $bank_height}]
foreach bank {6 7} {
  place_pair fakeram_256x128 [bank_pattern $bank] [expr {$west_x + ($bank - 6) * $pair_pitch}] $north_y
}
if {$west_x + $pair_pitch + $pair_width > $notch_x} { error "bank 7 runs into the notch" }

# command context beside the queue-state file
# Its origin sits on the 2.16 um step that rows and M4 tracks share, so that its M4 pins lie on
# track. On the row step alone the router found no access to any of them (DRT-0073).
set track_step 2.16
place_pair fakeram7_128x64 u_context [snap_site $context_x] [expr {$core_y0 + ceil(($context_y - $core_y0) / $track_step) * $track_step}]

# rows
# Rows come to within half a micron of every macro edge, so the channels keep rows 14 um wide.
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# notch keep-out: no rows, cells or wires
set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  if {$y0 < $notch_y - 1e-6 || $x1 <= $notch_x + 1e-6} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  odb::dbRow_destroy $row
  if {$x0 < $notch_x - 1e-6} {
    set sites [expr {round(($notch_x - $x0) / $site_width)}]
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
  }
}
# The routing obstructions stand a spacing inside the notch, so rails and pins on its edges keep clear.
set keep_out [list [expr {$notch_x + $notch_clearance}] [expr {$notch_y + $notch_clearance}] $die_width $die_height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}[lmap value $keep_out { expr {round($value * $dbu)} }]
}

# channel mouths
# A partial blockage keeps the mouth of each channel thin, so the buses that enter there find room.
# It stops short of the row ends, where the fixed end taps stand.
set tap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 + $macro_row_halo + 2 * $tap_width}]
  set x1 [expr {$x1 - $macro_row_halo - 2 * $tap_width}]
  set mouths {}
  if {$y0 > $core_y0 + 1e-6} { lappend mouths [list $y0 [expr {$y0 + $mouth_depth}]] }
  if {$y1 < $core_y1 - 1e-6} { lappend mouths [list [expr {$y1 - $mouth_depth}] $y1] }
  foreach mouth $mouths {
    lassign $mouth y_low y_high
    create_blockage -region [list $x0 $y_low $x1 $y_high] -max_density $mouth_density
  }
}

# taps
tapcell -distance $tap_pitch -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
source [file join [file dirname [info script]] channel_taps.tcl]

save_stage floorplan
