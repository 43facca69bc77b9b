# ============================================================================
# eco_timing.tcl : timing and electrical repair on the routed top
# ============================================================================

# The top's global route stage runs no repair, so the slew, capacitance and
# setup misses that extraction finds are repaired here.  The flow's
# extraction read setup about 0.45 ns better than sign-off's on the
# partition, so setup repair keeps 0.5 ns here too.
set ::eco_setup_margin 0.5
source $::env(HOOK_DIR)/eco_timing.tcl
