# ============================================================================
# stage.mk : himlung_rtp detailed routing stage settings
# ============================================================================

# One round of antenna repair after detailed routing.  On the layout of
# commit b2ec838 the first round found 336 antenna violations and the
# router cleared the 529 diodes to 0 violations; after the second round
# (20 violations, 54 diodes) the router stopped making progress at 48
# violations on one worker in its third iteration, at 8 threads and at 4,
# with seeds 1 and 2 alike (run record of himlung_rtp_stage_3).  The
# violations left after one round go to the ECO stage, which repairs
# antennas in up to three rounds after its own routing
# (flow/scripts/eco_touched.tcl).
route_stage_vars_himlung_rtp := MAX_REPAIR_ANTENNAS_ITER_DRT=1
