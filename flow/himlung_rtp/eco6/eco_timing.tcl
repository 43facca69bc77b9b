# ============================================================================
# eco_timing.tcl : clock pin access and early leaves on the routed top
# ============================================================================

# Sign-off of the fifth round (himlung_rtp_eco5_1_timing) passes, but the
# flat clock checks do not: the trunk reaches two partition clock pins on
# Metal2 across the spine, and the top's earliest registers lie 0.748 ns
# before the partitions' latest.  edits.tcl clears the pin columns and
# buffers the early leaves; hold and sizing then follow as in the fifth
# round, and only touched nets and the trunk are routed again.  A flop
# moved to a new leaf net touches only its clock nets.
#
# Design repair stays off: its first try here found one fanout miss, which
# counts antenna diodes as sign-off does not, and its sg13g2_buf_1 then
# drove about 1 mm of wire at 342.7 fF against 300 (himlung_rtp_eco6_1).
set ::eco_edits                 $::env(LEVEL_DIR)/eco6/edits.tcl
set ::eco_reconnected_nets_only 1
set ::eco_setup_margin          0.4
set ::eco_hold_margin           0.03
set ::eco_repair_design         0
set ::eco_sizing_only           1
set ::eco_repair_hold           1
set ::eco_reroute_rule_nets     1
set ::eco_clock_layers          Metal4-TopMetal1
source $::env(HOOK_DIR)/eco_touched.tcl
