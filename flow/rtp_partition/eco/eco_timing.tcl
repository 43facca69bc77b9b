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
set ::eco_incremental  1

# Sign-off read hold +0.11 ns after the first round, whose 0.15 ns margin
# only added delay cells.
set ::eco_hold_margin  0.05
source $::env(HOOK_DIR)/eco_timing.tcl
