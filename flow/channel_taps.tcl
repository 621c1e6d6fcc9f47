# Taps in the rows that the stock tap command leaves short of them
# A cell is served by a tap in its own row, or by taps in both rows that share its two wells. Each row
# is walked in 1 um steps, and a tap is added wherever neither holds within the reach below. The short
# channel and gap rows are the ones at risk.

set tap_reach $tap_pitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set reach [expr {round($tap_reach * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

proc near_tap {centres x} {
  set at [lsearch -sorted -integer -bisect $centres $x]
  foreach index [list $at [expr {$at + 1}]] {
    if {$index >= 0 && $index < [llength $centres] && abs([lindex $centres $index] - $x) <= $::reach} { return 1 }
  }
  return 0
}

# tap centres by row bottom
set taps_at {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap} continue
  set box [$inst getBBox]
  dict lappend taps_at [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
dict for {y centres} $taps_at { dict set taps_at $y [lsort -integer $centres] }

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set site_step [[$row getSite] getWidth]
  foreach key [list $y [expr {$y - $row_step}] [expr {$y + $row_step}]] name {own below above} {
    set $name [expr {[dict exists $taps_at $key] ? [dict get $taps_at $key] : {}}]
  }
  for {set x $x0} {$x <= $x1} {incr x $dbu} {
    if {[near_tap $own $x] || ([near_tap $below $x] && [near_tap $above $x])} continue
    # new tap a reach further on, held inside the row
    set centre [expr {min($x + $reach, $x1 - $tap_width / 2)}]
    set site [expr {max(0, ($centre - $x0 - $tap_width / 2) / $site_step)}]
    set inst [odb::dbInst_create $block $tap "CHANNEL_TAP_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x0 + $site * $site_step}] $y
    $inst setPlacementStatus LOCKED
    lappend own [expr {$x0 + $site * $site_step + $tap_width / 2}]
    set own [lsort -integer $own]
    dict set taps_at $y $own
    incr added
  }
}
puts "channel taps: $added added"
