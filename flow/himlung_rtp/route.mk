# ============================================================================
# route.mk : himlung_rtp routing settings
# ============================================================================

# clock layers ahead of global routing, partition pin diodes after its
# repair
export PRE_GLOBAL_ROUTE_TCL  = $(LEVEL_DIR)/grt/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt/post_grt.tcl

# Plain fillers only, placed after routing: placed before it, they left no
# room for the diodes of the antenna repair after detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Repair on the global routes.  It once crashed in the router's pin
# access update (FlexPA::updateDirtyInsts, a use of freed memory) on this
# level; run record "Global route repair crash".
export SKIP_INCREMENTAL_REPAIR = 0

# Antenna repair on the global routes inserted jumpers and then stopped
# (ANT-0008, no routing found) on this level, so the top repairs antennas
# after detailed routing only.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
