# ============================================================================
# eco_timing.tcl : timing and electrical repair on the routed top
# ============================================================================

# The top's global route stage runs no repair, so the slew, capacitance and
# setup misses that extraction finds are repaired here.  The flow's
# repair reads sign-off's extraction of the routed base; setup repair keeps
# 0.5 ns, since the nets that it changes are only estimated.
set ::eco_setup_margin 0.5
set ::eco_hold_margin  0.05

# repair_timing crashed the router's pin access update here when it undid
# a move under incremental global routing (a use of freed memory, seen in
# some runs and not others; run record "Global route repair crash").  The repair therefore runs on placement estimates, and
# incremental routing only reroutes the touched nets afterwards.
set ::eco_incremental  0

# the clock nets' layers of the global route stage (grt/pre_grt.tcl), for
# the whole global route that this mode ends with
set ::eco_clock_layers Metal4-TopMetal1
source $::env(HOOK_DIR)/eco_timing.tcl
