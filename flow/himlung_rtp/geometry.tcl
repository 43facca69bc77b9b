# ============================================================================
# geometry.tcl : partition array, spine and west column
# ============================================================================

# The four partitions form a 2 x 2 array against the north, south and east
# edges of the core.  Between the rows lies the spine, between the columns
# the plain channel, and west of the array the top's own column.

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die     [$block getDieArea]
set die_x0  [ord::dbu_to_microns [$die xMin]]
set die_y0  [ord::dbu_to_microns [$die yMin]]
set die_x1  [ord::dbu_to_microns [$die xMax]]
set die_y1  [ord::dbu_to_microns [$die yMax]]

set partition_master [[ord::get_db] findMaster rtp_partition]
if {$partition_master eq "NULL"} {
  error "geometry.tcl: no rtp_partition view is loaded"
}
set partition_width  [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set channel          $::env(CHANNEL_UM)
set east_margin      $::env(EAST_MARGIN_UM)

# partition columns and rows
set east_x0   [expr {$core_x1 - $east_margin - $partition_width}]
set west_x0   [expr {$east_x0 - $channel - $partition_width}]
set north_y0  [expr {$core_y1 - $partition_height}]
set south_y0  $core_y0

# spine, channel and column
set spine_y0   [expr {$south_y0 + $partition_height}]
set spine_y1   $north_y0
set spine_mid  [expr {($spine_y0 + $spine_y1) / 2.0}]
set channel_x0 [expr {$west_x0 + $partition_width}]
set channel_x1 $east_x0
set column_x1  $west_x0

if {$spine_y1 - $spine_y0 < 40.0 || $column_x1 - $core_x0 < 200.0} {
  error "geometry.tcl: the core is too small for the partition array"
}
