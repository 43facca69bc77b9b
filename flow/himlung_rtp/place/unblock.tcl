# ============================================================================
# unblock.tcl : spine entry open again after global placement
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
