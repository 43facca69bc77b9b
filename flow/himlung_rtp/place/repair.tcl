# ============================================================================
# repair.tcl : top setup repair on the legal placement
# ============================================================================

# The detailed placement stage loads the platform's wire values after its
# own hook, so the top's values are set again here.
source $::env(LEVEL_DIR)/wire_rc.tcl
source $::env(LEVEL_DIR)/dont_use.tcl
source $::env(HOOK_DIR)/place_repair.tcl
