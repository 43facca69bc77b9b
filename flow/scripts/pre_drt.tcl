# ============================================================================
# pre_drt.tcl : filler cells ahead of detailed routing
# ============================================================================

# Fillers placed before detailed routing are routed around like any cell,
# so the final layout needs no fill step that could meet a wire.  The list
# holds no decap cells.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
