# ============================================================================
# eco_timing.tcl : timing and electrical repair on the routed partition
# ============================================================================

# Sign-off of the routed partition finds setup misses that the routing
# stage's estimates did not see, so the repair reads sign-off's extraction
# of the routed base and keeps 0.5 ns of setup margin.
#
# Only the touched nets are routed again.  Routing every net again made
# the extraction that the repair had read stale: a nand3_1 to flop net of
# 64 fF that no repair touched came back at 115 fF, and that endpoint
# missed by 0.141 ns at sign-off (rtp_partition_eco_8).
#
# Setup repair sizes, swaps pins and clones, and inserts no buffer.  With
# buffering it strung 24 rebuffer cells in a row on a solver lane path,
# which it estimated at +0.378 ns and sign-off measured at -0.487 ns
# (rtp_partition_signoff_8).
set ::eco_setup_margin    0.5
set ::eco_setup_buffering 0

# Sign-off read hold +0.11 ns after the first round, whose 0.15 ns margin
# only added delay cells.
set ::eco_hold_margin     0.05
source $::env(HOOK_DIR)/eco_touched.tcl
