# ============================================================================
# pre_grt.tcl : top clock layers and repeater set for global routing
# ============================================================================

# Every clock net stays on Metal4 to TopMetal1.  With Metal5 and TopMetal1
# alone, the column's leaf nets had only TopMetal1 for their vertical runs,
# and global routing overflowed there by 3,272 on that layer.  The trunk's
# rule is set in the clock tree stage, and the channel's strap pair and the
# via stacks at the partitions' clock pins go at the floorplan.
set_routing_layers -clock Metal4-TopMetal1

source $::env(LEVEL_DIR)/dont_use.tcl
