# Pins: host ports on the west edge, fabric ports on the notch edges, the rest in the south pin gap

source [file join [file dirname [info script]] settings.tcl]
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports {pattern} {
  set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  if {![llength $found]} { error "no port matches $pattern" }
  return $found
}

proc tracks {layer} {
  set layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  lmap position [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}] {
    expr {$position / double($::dbu)}
  }
}

# Spreads the ports evenly over a stretch of one edge, in the order given, on alternating layers.
# Each pin sits on the nearest free track of its layer, its shape reaching in from the edge by pin_depth.
# side: west or east for a vertical edge at x = edge, south or north for a horizontal edge at y = edge.
proc spread_pins {port_list side edge from to layers} {
  set count [llength $port_list]
  set step [expr {($to - $from) / double($count)}]
  foreach layer $layers { set on($layer) [tracks $layer] }
  set used {}
  set index 0
  foreach port $port_list {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {$from + ($index + 0.5) * $step}]
    set at [lsearch -sorted -real -bisect $on($layer) $target]
    set position [lindex $on($layer) [expr {max(0, $at)}]]
    while {[dict exists $used $layer,$position]} {
      incr at
      set position [lindex $on($layer) $at]
    }
    dict set used $layer,$position 1
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
    set depth $::pin_depth
    switch $side {
      west  { set centre [list [expr {$edge + $depth / 2}] $position]; set size [list $depth $width] }
      east  { set centre [list [expr {$edge - $depth / 2}] $position]; set size [list $depth $width] }
      south { set centre [list $position [expr {$edge + $depth / 2}]]; set size [list $width $depth] }
      north { set centre [list $position [expr {$edge - $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $port -layer $layer -location $centre -pin_size $size
    incr index
  }
}

# host ports, west edge: completions and doorbells north, then submissions, then write data south
set host [concat [ports host_wd_*] [ports host_sq_*] [ports host_db_*] [ports host_cq_*]]
spread_pins $host west 0 $core_y0 $core_y1 $pin_layers_horizontal

# fabric ports on the notch edges
# Both notch edges lie inside the die, so their pins are placed at explicit points: place_pins
# only fills the die's own edges.
# Capsules leave from the read mux near the inner corner along the notch's south edge, and
# responses enter the west arm across its west edge.
spread_pins [ports fab_tx_*] north $notch_y [expr {$notch_x + 2}] [expr {$core_x1 - 2}] $pin_layers_vertical
spread_pins [ports fab_rx_*] east $notch_x [expr {$notch_y + 2}] [expr {$core_y1 - 2}] $pin_layers_horizontal

# clocks, resets, ring, strap and scan in the gap between banks 2 and 3, the clock in its middle
set west_bank [find_macro fakeram_256x128 "[bank_pattern 2].*u_sram_hi"]
set east_bank [find_macro fakeram_256x128 "[bank_pattern 3].*u_sram_lo"]
set gap_from [expr {[[$west_bank getBBox] xMax] / double($dbu) + 0.5}]
set gap_to [expr {[[$east_bank getBBox] xMin] / double($dbu) - 0.5}]
set south [concat [ports ring_in_*] [ports ring_rst_n] [ports ring_clk] [ports ring_id*] [ports rst_n] \
             [ports clk] [ports scan_en] [ports scan_in*] [ports scan_out*] [ports ring_out_*]]
spread_pins $south south 0 $gap_from $gap_to $pin_layers_vertical

# every port placed
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}

save_stage pins
