# ============================================================================
# eco_timing.tcl : last endpoints of the routed top
# ============================================================================

# One round on sign-off's extraction of the routed base, for the few
# endpoints that the placement estimate read better than extraction.  Hold
# first, then setup by resizing only, with unchanged cells locked.  Only
# the touched nets and the trunk are routed again.  Design repair stays
# off: the stage's own repair met every slew and capacitance limit, and on
# the routed top it would count antenna diodes toward the fanout limit,
# which sign-off does not.  The repair uses the stages' repeater set, and
# macro inputs short of hold get their own delay cell (edits.tcl).
set ::eco_edits             $::env(LEVEL_DIR)/eco/edits.tcl
set ::eco_setup_margin      0.2
set ::eco_hold_margin       0.06
set ::eco_repair_design     0
set ::eco_sizing_only       1
set ::eco_repair_hold       1
set ::eco_reroute_rule_nets 1
set ::eco_clock_layers      Metal4-TopMetal1
source $::env(HOOK_DIR)/eco_touched.tcl
