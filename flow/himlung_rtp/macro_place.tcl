# ============================================================================
# macro_place.tcl : partition array and hit queue SRAMs
# ============================================================================

# The north row keeps R0 and the south row is mirrored (MX), so both rows
# face the spine with their pin edges and keep their SRAMs against the die
# edge.  The two queue SRAMs stand upright (R90, pins to the east) against
# the west edge of the core at its south and north ends, so that the
# column has its full width for logic where the spine meets it.  Stacked
# at the spine instead (on either side of the column), they left 222 um
# for the logic there, the window filter spilled along the spine, and
# global routing overflowed over the spine's west end and the partitions
# beside it.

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

if {$column_x1 - $core_x0 - $queue_short - $halo < 150.0} {
  error "macro_place.tcl: the column leaves too little room for logic beside the queue SRAMs"
}
place_fixed [lindex $queues 0] R90 $core_x0 $core_y0
place_fixed [lindex $queues 1] R90 $core_x0 [expr {$core_y1 - $queue_long}]

# ----------------------------------------------------------------------------
# Spine entry
# ----------------------------------------------------------------------------
# The spine's west half carries every wire between the column and the
# partitions, and the west partitions' pins open onto it.  Cells that the
# placer spilled there from the window filter took its tracks, so global
# placement keeps it free (place/unblock.tcl opens it again).
set keep_out [expr {min($column_x1 + $::env(SPINE_KEEPOUT_UM), $channel_x0)}]
set entry [odb::dbBlockage_create $block [ord::microns_to_dbu $column_x1] [ord::microns_to_dbu $spine_y0] \
  [ord::microns_to_dbu $keep_out] [ord::microns_to_dbu $spine_y1]]
puts [format "macro_place.tcl: spine kept free of the placer's cells from %.2f to %.2f um" $column_x1 $keep_out]
