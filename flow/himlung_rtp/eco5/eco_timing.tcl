# ============================================================================
# eco_timing.tcl : second sizing round on the routed top
# ============================================================================

# Sign-off of the fourth round (run himlung_rtp_eco4_1_timing) left setup
# at -0.112 ns on 1 endpoint, behind sg13g2_inv_1 and sg13g2_buf_1
# repeaters of the hit broadcast at up to 1.24 ns of slew, and hold at
# -0.001 ns on the mask SRAM's B_ADDR[7] at the fast corner.  This round
# resizes on that round's extraction with 0.4 ns of margin, adds hold
# delay where needed, and again routes only what it touches and the clock
# trunk.  Design repair runs first with no margin (see eco4).
set ::eco_setup_margin      0.4
set ::eco_hold_margin       0.03
set ::eco_repair_design     1
set ::eco_design_margin     0
set ::eco_sizing_only       1
set ::eco_repair_hold       1
set ::eco_reroute_rule_nets 1
set ::eco_clock_layers      Metal4-TopMetal1
source $::env(HOOK_DIR)/eco_touched.tcl
