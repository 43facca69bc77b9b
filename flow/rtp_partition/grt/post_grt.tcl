# ============================================================================
# post_grt.tcl : antenna diodes with margin before detailed routing
# ============================================================================

# Every antenna miss left after detailed routing costs another pass of the
# router over the whole block, so the global routes are repaired to 30%
# under the rule's ratio first.
repair_antennas -iterations 3 -ratio_margin 30
check_placement -verbose
