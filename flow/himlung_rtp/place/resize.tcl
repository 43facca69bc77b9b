# ============================================================================
# resize.tcl : top scan chains and repeater set before resizing
# ============================================================================

source $::env(LEVEL_DIR)/dont_use.tcl
source $::env(HOOK_DIR)/scan_stitch.tcl
