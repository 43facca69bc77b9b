# ============================================================================
# eco_timing.tcl : sizing round on the third top round
# ============================================================================

# Sign-off of the third round (run himlung_rtp_eco3_1_timing) met hold,
# slew and capacitance and left one setup endpoint at -0.282 ns, behind
# sg13g2_buf_1 repeaters of the hit broadcast at up to 0.84 ns of slew.
# This round resizes cells only, on that round's extraction, and routes
# again only the resized cells' nets and the clock trunk's nets, so that
# every other wire stays as extracted.  Design repair runs first with no
# margin: without it, the first resize crashed in the global router's
# callback (grt::GlobalRouter::addDirtyNet from dbInst::swapMaster).
set ::eco_setup_margin      0.15
set ::eco_hold_margin       0.0
set ::eco_repair_design     1
set ::eco_design_margin     0
set ::eco_sizing_only       1
set ::eco_repair_hold       0
set ::eco_reroute_rule_nets 1
set ::eco_clock_layers      Metal4-TopMetal1
source $::env(HOOK_DIR)/eco_touched.tcl
