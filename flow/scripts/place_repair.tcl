# ============================================================================
# place_repair.tcl : setup repair on the legal placement
# ============================================================================

# Setup is repaired once here, so that the placed database and the views
# taken from it carry placed timing.  Hold waits for the clock tree, since
# with ideal clocks it means nothing yet.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
