# ============================================================================
# eco_timing.tcl : second timing ECO round on the routed top
# ============================================================================

# After the first round, sign-off found a few misses on nets that were
# routed longer than their placement estimate (run himlung_rtp_eco_3_timing):
# 2 setup endpoints at -0.919 ns, 1 hold endpoint, 5 slew and 3 capacitance
# misses.  Setup keeps 0.3 ns here, since only the touched nets are
# estimated.
set ::eco_setup_margin 0.3
set ::eco_hold_margin  0.05
set ::eco_clock_layers Metal4-TopMetal1
# Every net is routed again: with the touched nets alone, the clock spine's
# extraction came out partial (run himlung_rtp_eco2_1, see eco_touched.tcl).
set ::eco_reroute_all 1
source $::env(HOOK_DIR)/eco_touched.tcl
