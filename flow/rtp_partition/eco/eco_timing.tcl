# ============================================================================
# eco_timing.tcl : timing and electrical repair on the routed partition
# ============================================================================

# Sign-off of the routed partition (rtp_partition_pass2) found setup
# misses on the hit FIFO's head multiplexer, slew and capacitance misses on
# long nets, all after extraction, where the routing stage's estimates had
# seen none.  The repair reads sign-off's extraction of the routed base;
# setup repair keeps 0.5 ns, since the nets that it changes are only
# estimated.
set ::eco_setup_margin 0.5
# Setup repair sizes, swaps pins and clones, and inserts no buffer.  With
# buffering, it strung 24 rebuffer cells in a row on a solver lane path,
# estimated at +0.378 ns, which sign-off measured at -0.487 ns
# (rtp_partition_signoff_8).  On the routed base with sign-off's
# extraction, repair without buffering estimated +0.276 ns, and a further
# pass with buffering +0.323 ns for 25 more rebuffer cells.
set ::eco_setup_buffering 0
# Every signal net is routed again from a whole global route, as at the
# top.  Incremental global routing started after the repair left the
# repair's new nets without guides: it takes up only the nets that exist
# when it starts with guides, and 14 new buffer nets stayed unrouted after
# detailed routing (ODB-0232, ECO round of 2026-12-23).
set ::eco_incremental  0

# Sign-off read hold +0.11 ns after the first round, whose 0.15 ns margin
# only added delay cells.
set ::eco_hold_margin  0.05
source $::env(HOOK_DIR)/eco_timing.tcl
