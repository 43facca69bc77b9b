# ============================================================================
# route.mk : rtp_partition routing settings
# ============================================================================

# clock nets back on default rules ahead of global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt/pre_grt.tcl

# The final extraction read setup 0.69 ns worse than the global route's
# estimate on the hit FIFO's pop path, so repair there keeps a margin.
export SETUP_SLACK_MARGIN = 0.3

# antenna diodes with margin after global routing
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt/post_grt.tcl

# Plain fillers only, placed after routing: placed before it, they left no
# room for the diodes of the antenna repair after detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
