# ============================================================================
# unblock.tcl : spine entry opened, clock pin columns blocked
# ============================================================================

# The blockage over the spine's entry only keeps the global placer's cells
# out of it.  The tree builder's cells and repair buffers may stand there,
# and the legalizer failed to place the tree's dummy loads while it stood.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "unblock.tcl: $removed placement blockages removed"

# ----------------------------------------------------------------------------
# Clock pin columns
# ----------------------------------------------------------------------------
# Global routing takes a partition pin net of the trunk as a signal net and
# runs it up the spine on Metal2, its lowest vertical layer, even where the
# floorplan has cleared the supply stacks.  Metal2 is therefore blocked in
# each pin column across the spine, except around the trunk buffer at the
# spine's middle, and cells are kept out from under the blockage.  The
# column is 14.4 um wide, two global routing cells, so that no cell of it
# keeps a Metal2 track.
source $::env(LEVEL_DIR)/geometry.tcl
set block   [ord::get_db_block]
set metal2  [[ord::get_db_tech] findLayer Metal2]
set half    [ord::microns_to_dbu 7.2]
set gap     [ord::microns_to_dbu 10.8]
set bottom  [ord::microns_to_dbu $spine_y0]
set top     [ord::microns_to_dbu $spine_y1]
set middle  [ord::microns_to_dbu $spine_mid]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtp_partition"} continue
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  if {!$found} {
    error "unblock.tcl: [$inst getName]/core_clk has no pin shape"
  }
  if {[lsearch -exact $columns $x] < 0} {
    lappend columns $x
  }
}
if {[llength $columns] != 2} {
  error "unblock.tcl: expected two clock pin columns, found [llength $columns]"
}
foreach x $columns {
  foreach {y0 y1} [list $bottom [expr {$middle - $gap}] [expr {$middle + $gap}] $top] {
    odb::dbBlockage_create $block [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
    odb::dbObstruction_create $block $metal2 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
  }
}
puts "unblock.tcl: Metal2 blocked in [llength $columns] clock pin columns"
