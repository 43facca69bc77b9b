# ============================================================================
# trunk.tcl : partition clock pins off the tree builder's net
# ============================================================================

# The tree builder would put the partitions, with their 3 ns of internal
# insertion delay, on one macro tree with the SRAMs and clock gates, and
# delay the register tree by 6 ns to match.  The partitions' clock pins are
# therefore taken off core_clk here, the builder makes the top's own tree
# (balancing the gated branches), and balance.tcl then joins the partitions
# through a hand-built trunk.
source $::env(LEVEL_DIR)/dont_use.tcl

set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rtp_partition"} continue
  set iterm [$inst findITerm core_clk]
  $iterm disconnect
  lappend ::partition_clock_pins $iterm
}
puts "trunk.tcl: [llength $::partition_clock_pins] partition clock pins held back from the tree"
