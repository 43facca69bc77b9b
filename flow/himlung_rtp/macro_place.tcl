# ============================================================================
# macro_place.tcl : partition array and hit queue SRAMs
# ============================================================================

# The north row keeps R0 and the south row is mirrored (MX), so both rows
# face the spine with their pin edges and keep their SRAMs against the die
# edge.  The two queue SRAMs stand upright (R270, pins to the west) against
# the east side of the column, one below and one above the spine, so that
# the dispatcher between them at the spine's west end reads both and the
# column's logic keeps one unbroken strip along the west edge.  Side by
# side they would need 395 um with their halos and the gap between their
# pin edges, more than the column's width.

source $::env(LEVEL_DIR)/geometry.tcl

set halo      $::env(MACRO_HALO_UM)

# lower-left corner on the site and row grid of the core
proc place_fixed {inst orient x y} {
  set x [expr {$::core_x0 + round(($x - $::core_x0) / 0.48) * 0.48}]
  set y [expr {$::core_y0 + round(($y - $::core_y0) / 3.78) * 3.78}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro_place.tcl: %-32s %-4s (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set ::core_x0 $core_x0
set ::core_y0 $core_y0

set partitions {}
set queues {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rtp_partition"} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend queues [list [$inst getName] $inst]
  }
}
if {[llength $partitions] != 4 || [llength $queues] != 2} {
  error "macro_place.tcl: expected four partitions and two queue SRAMs, found [llength $partitions] and [llength $queues]"
}
set partitions [lmap entry [lsort -index 0 $partitions] {lindex $entry 1}]
set queues [lmap entry [lsort -index 0 $queues] {lindex $entry 1}]

# ----------------------------------------------------------------------------
# Partitions, 0 and 1 north, 2 and 3 south, even numbers west
# ----------------------------------------------------------------------------
place_fixed [lindex $partitions 0] R0 $west_x0 $north_y0
place_fixed [lindex $partitions 1] R0 $east_x0 $north_y0
place_fixed [lindex $partitions 2] MX $west_x0 $south_y0
place_fixed [lindex $partitions 3] MX $east_x0 $south_y0

# ----------------------------------------------------------------------------
# Queue SRAMs
# ----------------------------------------------------------------------------
set queue_master [[lindex $queues 0] getMaster]
set queue_long   [ord::dbu_to_microns [$queue_master getWidth]]
set queue_short  [ord::dbu_to_microns [$queue_master getHeight]]

set queue_x [expr {$column_x1 - 2 * $halo - $queue_short}]
if {$queue_x - $core_x0 < 150.0} {
  error "macro_place.tcl: the column leaves [format %.2f [expr {$queue_x - $core_x0}]] um for logic beside the queue SRAMs"
}
place_fixed [lindex $queues 0] R270 $queue_x [expr {$spine_y0 - $queue_long}]
place_fixed [lindex $queues 1] R270 $queue_x $spine_y1
