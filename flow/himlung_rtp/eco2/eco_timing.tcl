# ============================================================================
# eco_timing.tcl : second ECO round of the top, on the first round's layout
# ============================================================================

# The first round (flow/himlung_rtp/eco/eco_timing.tcl) repaired the routed
# base on sign-off's extraction of the base.  Its router laid out again
# some nets that it had not touched, and one of them, a partition result
# word into the merger, came out over the slow corner's slew limit
# (himlung_rtp_signoff_10).  This round reads sign-off's extraction of the
# first round's layout and repairs what is left, with the first round's
# procedures and options except those set below.
#
# The first round's script defines its procedures and options and then
# sources the shared round (flow/scripts/eco_touched.tcl).  It is read here
# with that last step held back, so that the options below take its place.
set eco2_touched [file normalize $::env(HOOK_DIR)/eco_touched.tcl]
set eco2_held 0
rename source eco2_source
proc source {args} {
  if {[llength $args] == 1 && [file normalize [lindex $args 0]] eq $::eco2_touched} {
    incr ::eco2_held
    return
  }
  uplevel 1 [list eco2_source {*}$args]
}
eco2_source $::env(LEVEL_DIR)/eco/eco_timing.tcl
rename source {}
rename eco2_source source
if {$eco2_held != 1} {
  error "eco2/eco_timing.tcl: the first round's script sourced the shared round $eco2_held times, not once"
}

# Only what the first round's layout misses: hold under 0.03 ns (the first
# round repaired to 0.06 ns on its estimate, and this round reads +0.047 ns
# on sign-off's extraction of its layout), setup under 0.2 ns, and slew and
# capacitance with design repair's 20% margin.
#
# Setup is repaired with new buffers here, not by resizing alone.  On
# himlung_rtp_eco2_6 the worst setup endpoint, both in this round's flow
# mode and at sign-off (+0.007 ns), was the seed loader's clock gate
# enable (u_seed_loader.u_loader_gate), from a partition's seed_ready
# through a nor2b_2 and a nor2_2 that drives 152 fF: both are the largest
# cells of their kind, so resizing found nothing.  The margin of 0.2 ns
# covers the partition's timing view, which gives that partition output
# 0.10 ns earlier than flat timing of both netlists does (3.183 against
# 3.286 ns from the partition's clock pin; flat timing missed that endpoint
# by 0.099 ns).  Design repair runs ahead of the setup repair and inserted
# buffers in every round so far (8 in 23 nets in himlung_rtp_eco2_6); a
# resize ahead of any inserted cell had stopped in the global router's
# callback (flow/scripts/eco_touched.tcl, on hold repair).
#
# The trunk is routed again as in the first round: left with its wires,
# five of its nets came out of this round's route with partial
# extraction at sign-off (himlung_rtp_eco2_5_try1).
set ::eco_setup_margin      0.2
set ::eco_hold_margin       0.03
set ::eco_sizing_only       0
set ::eco_setup_buffering   1
source $::env(HOOK_DIR)/eco_touched.tcl
