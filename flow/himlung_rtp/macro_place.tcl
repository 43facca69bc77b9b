# ============================================================================
# macro_place.tcl : partition array and hit queue SRAMs
# ============================================================================

# The north row keeps R0 and the south row is mirrored (MX), so both rows
# face the spine with their pin edges and keep their SRAMs against the die
# edge.  The two queue SRAMs stand in the column at the west end of the
# spine, where the dispatcher reads them, pins toward the queue logic
# between them: upright (R90 west, R270 east) in a column narrower than
# 800 um, else flat (R0 north, MX south).  Flat in a 780 um column, they
# cut the window filter in two and global routing overflowed around them.

source $::env(LEVEL_DIR)/geometry.tcl

set halo      $::env(MACRO_HALO_UM)
set queue_gap 100.80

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
set column_width [expr {$column_x1 - $core_x0}]

if {$column_width < 800.0} {
  # upright pair against the spine, east side of the column
  set east_x [expr {$column_x1 - 2 * $halo - $queue_short}]
  set west_x [expr {$east_x - $queue_gap - $queue_short}]
  set top_y  [expr {$spine_y0 - $queue_long}]
  place_fixed [lindex $queues 0] R90  $west_x $top_y
  place_fixed [lindex $queues 1] R270 $east_x $top_y
} else {
  # flat pair across the spine, east side of the column
  set x [expr {$column_x1 - 2 * $halo - $queue_long}]
  place_fixed [lindex $queues 0] R0 $x [expr {$spine_mid + $queue_gap / 2.0}]
  place_fixed [lindex $queues 1] MX $x [expr {$spine_mid - $queue_gap / 2.0 - $queue_short}]
}
