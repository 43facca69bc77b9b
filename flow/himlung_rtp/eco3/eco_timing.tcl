# ============================================================================
# eco_timing.tcl : third timing ECO round on the routed top
# ============================================================================

# Sign-off of the second round (run himlung_rtp_eco2_2_timing) left three
# capacitance misses of 620 to 639 fF against 600 on nets that the round
# had estimated, not extracted: a 20% margin did not cover their routed
# length.  This round repairs on the second round's extraction with 35%.
set ::eco_setup_margin  0.3
set ::eco_hold_margin   0.05
set ::eco_design_margin 35
set ::eco_clock_layers  Metal4-TopMetal1
set ::eco_reroute_all   1
source $::env(HOOK_DIR)/eco_touched.tcl
