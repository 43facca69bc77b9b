# ============================================================================
# route.mk : himlung_rtp routing settings
# ============================================================================

# clock trunk rules and partition pin diodes ahead of global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt/pre_grt.tcl

# plain fillers only, placed before detailed routing
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(HOOK_DIR)/pre_drt.tcl
