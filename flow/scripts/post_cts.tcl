# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# The port budgets count from the mean arrival of the built tree, so the SDC
# is read again once the tree exists and before any timing repair.
set ::clock_tree_built 1
source $::env(RTP_SDC_FILE)
estimate_parasitics -placement

# The tree's buffers and moved cells change the loads, so slew and
# capacitance are repaired again ahead of timing.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
