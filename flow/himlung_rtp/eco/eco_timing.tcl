# ============================================================================
# eco_timing.tcl : last endpoints of the routed top
# ============================================================================

# One round on sign-off's extraction of the routed base, for the few
# endpoints that the placement estimate read better than extraction.  Hold
# first, then setup by resizing only, with unchanged cells locked.  Only
# the touched nets and the trunk are routed again.  Design repair stays
# off: the stage's own repair met every slew and capacitance limit, and on
# the routed top it would count antenna diodes toward the fanout limit,
# which sign-off does not.  The repair uses the stages' repeater set.
#
# With a hold margin of 0.03 ns, the round read every hold endpoint at
# +0.031 ns or more, and sign-off's extraction of its result read a queue
# SRAM data input at -0.002 ns (himlung_rtp_eco_1), so hold keeps 0.06 ns.
set ::eco_edits             $::env(LEVEL_DIR)/dont_use.tcl
set ::eco_setup_margin      0.2
set ::eco_hold_margin       0.06
set ::eco_repair_design     0
set ::eco_sizing_only       1
set ::eco_repair_hold       1
set ::eco_reroute_rule_nets 1
set ::eco_clock_layers      Metal4-TopMetal1
source $::env(HOOK_DIR)/eco_touched.tcl
