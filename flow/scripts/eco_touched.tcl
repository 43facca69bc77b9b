# ============================================================================
# eco_touched.tcl : timing ECO round, touched nets rerouted
# ============================================================================

# The round repairs what sign-off's extraction of the routed base finds
# and routes again only the nets of the cells that it adds, resizes or
# moves, so every other net keeps its wires and its extracted parasitics
# (or, with ::eco_reroute_all, every net is routed again).  A whole global
# route gives guides to every net, new nets included, since incremental
# global routing took up no net that the repair had made (ODB-0232 on the
# partition).
#
# The level's eco/eco_timing.tcl sets ::eco_setup_margin and
# ::eco_hold_margin, and the options below.  The SPEFs in ECO_SPEF_DIR are
# sign-off's extraction of the routed base.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
# Fillers go first: removed after the estimate, they left the estimator
# with deleted cells, and repair stopped (EST-0104).
remove_fillers
estimate_parasitics -placement
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  set spef [file join $::env(ECO_SPEF_DIR) $file]
  if {![file exists $spef]} {
    error "eco_touched.tcl: sign-off's extraction $spef is missing"
  }
  read_spef -corner $corner $spef
}
puts "eco_touched.tcl: before, setup [sta::format_time [sta::worst_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3]"

set block [ord::get_db_block]
# Each cell's master, place and the nets on its pins: a cell whose record
# changes has touched nets.  The nets count too, since a removed buffer
# leaves its loads on another net while they stay where they are.
proc eco_inst_record {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [eco_inst_record $inst]
}

# A level's own edits ahead of repair (::eco_edits, a script), such as
# clock or grid changes: the cells that they add or reconnect count as
# touched like the repair's.
if {[info exists ::eco_edits]} {
  source $::eco_edits
}

# Clock pins over the target at the typical corner, on the layout this
# round reads, get a clock buffer ahead of the repair, so that the round
# legalizes, times and routes it with its other changes; nets that the
# extraction finds open are routed again (flow/scripts/clock_slew.tcl).
source $::env(HOOK_DIR)/clock_slew.tcl
set clock_start [clock_slew::measure start]
set clock_buffers 0
if {[llength [dict get $clock_start over]]} {
  set clock_buffers [clock_slew::repair [dict get $clock_start over]]
}
set eco_open_nets [dict get $clock_start partial]
puts "eco_touched.tcl: $clock_buffers clock buffers for the typical corner, [llength $eco_open_nets] open nets to route again"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The repair runs on the estimate and the SPEFs alone, with no global
# route open: under incremental global routing it stopped in the router at
# its first move on the partition (GRT-0703), and on the top the router
# crashed while repair_timing undid a move (run record "Global route repair
# crash").
# Options of the level's script: ::eco_repair_design 0 leaves slew and
# capacitance alone, ::eco_sizing_only 1 repairs setup by resizing only,
# so that no net is added, ::eco_setup_buffering 0 repairs setup without
# new buffers, and ::eco_repair_hold 0 leaves hold alone.
foreach {option default} {eco_design_margin 20 eco_repair_design 1 eco_sizing_only 0 eco_setup_buffering 1 eco_repair_hold 1} {
  if {![info exists ::$option]} {
    set ::$option $default
  }
}
if {$::eco_repair_design} {
  repair_design -slew_margin $::eco_design_margin -cap_margin $::eco_design_margin

  # An SRAM output that repair_design leaves over its capacitance limit gets
  # a buffer at the pin, which then drives the net: repair_design resizes or
  # buffers nets of standard cells, and left the partition's histogram bank
  # output A_DOUT[8] at 73 fF against 64 (run part_eco3_timing and the
  # following round's report).
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set cap_report [sta::redirect_string_end]
  set macro_buffers 0
  foreach line [split $cap_report "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL"} {
      error "eco_touched.tcl: capacitance report names $pin_name, which is not a cell pin"
    }
    if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "eco_touched.tcl: $pin_name has no pin shape"
    }
    # without -buffer_name and -net_name, insert_buffer crashed in the
    # name maker (odb::_dbBlock::makeNewName)
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_macro_buf_$macro_buffers -net_name eco_macro_net_$macro_buffers
    incr macro_buffers
  }
  puts "eco_touched.tcl: $macro_buffers macro outputs buffered"
}

# Hold repair keeps the setup margin too: with the hold margin of the tree
# stage it put 1.3 ns of delay cells on a BIST clear path of the partition,
# which then missed setup by 0.95 ns at sign-off.  A sizing-only round
# repairs hold first: a resize ahead of any inserted cell stopped in the
# global router's callback (grt::GlobalRouter::addDirtyNet from
# dbInst::swapMaster, rounds eco4 and eco5), and did not once a cell had
# been inserted.
set setup_args {}
if {!$::eco_setup_buffering} {
  set setup_args {-skip_buffering}
}
if {$::eco_sizing_only} {
  set setup_args {-skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap}
  if {$::eco_repair_hold} {
    repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin $::eco_setup_margin
  }
}
repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 {*}$setup_args
if {$::eco_repair_hold && !$::eco_sizing_only} {
  repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin $::eco_setup_margin
}
puts "eco_touched.tcl: after repair, setup [sta::format_time [sta::worst_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3]"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set placement_args {}
if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
  set placement_args $::env(DETAIL_PLACEMENT_ARGS)
}
# Unchanged cells are locked while legalizing, so that only new and
# resized cells move: unlocked, legalization moved cells of the top's
# column up to 597 um (run himlung_rtp_eco_2), each of them a rerouted net.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($name)]
      && $before($name) eq [eco_inst_record $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco_touched.tcl: [llength $locked] unchanged cells locked for legalization"
detailed_placement {*}$placement_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of every new, resized, moved or reconnected cell lose their wires
# With ::eco_reconnected_nets_only set, a cell that kept its master and
# place but changed nets touches only those nets, old and new, rather
# than every net on its pins.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [eco_inst_record $inst]
  if {[info exists before($name)] && $before($name) eq $now} continue
  if {[info exists ::eco_reconnected_nets_only] && $::eco_reconnected_nets_only
      && [info exists before($name)]
      && [lrange $before($name) 0 2] eq [lrange $now 0 2]} {
    foreach old_net [lindex $before($name) 3] new_net [lindex $now 3] {
      if {$old_net eq $new_net} continue
      foreach net_name [list $old_net $new_net] {
        set net [$block findNet $net_name]
        if {$net_name ne "" && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched $net_name $net
        }
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# With ::eco_reroute_all set, every signal and clock net loses its wires,
# as in the first round.  Routed with the touched nets alone, the top's
# clock spine (clk_spine, on the clock_trunk rule) came out of detailed
# routing with a partial extraction at sign-off although none of its
# cells changed (run himlung_rtp_eco2_1): the whole global route gives
# every net new guides, and a net that keeps old wires outside them is
# not safe from the router.
foreach net_name $eco_open_nets {
  dict set touched $net_name [$block findNet $net_name]
}
set rerouted [dict size $touched]
if {[info exists ::eco_reroute_all] && $::eco_reroute_all} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
} else {
  # With ::eco_reroute_rule_nets set, the clock trunk's nets (those on a
  # non-default rule) are routed again as well, since the spine's kept
  # wires came out partial in the touched-only mode (himlung_rtp_eco2_1).
  if {[info exists ::eco_reroute_rule_nets] && $::eco_reroute_rule_nets} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set rerouted 0
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco_touched.tcl: [dict size $touched] nets touched, $rerouted nets rerouted"
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
}
if {[info exists ::eco_clock_layers]} {
  set_routing_layers -clock $::eco_clock_layers
}
set grt_args {}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
  set grt_args $::env(GLOBAL_ROUTE_ARGS)
}
# The trunk keeps the guides under which it was last routed on its layers
# (flow/scripts/route_checks.tcl).
source $::env(HOOK_DIR)/route_checks.tcl
set trunk_guides [route_checks::save_trunk_guides]
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_touched_congestion.rpt {*}$grt_args
route_checks::restore_trunk_guides $trunk_guides

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_touched_drc.rpt -or_seed 1 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
# The trunk's nets are held to their upper layers after the round's
# routes: the router of himlung_rtp_eco2_7 laid 74 um of clk_spine on
# Metal3.
route_checks::hold_trunk_layers $route_args

# The round's own layout is measured again: a clock pin over the target or
# a net with an open stops the round.
set clock_end [clock_slew::measure end]
if {[llength [dict get $clock_end over]] || [llength [dict get $clock_end partial]]} {
  error "eco_touched.tcl: after the round's routes [llength [dict get $clock_end over]] clock pins are over $::env(CLOCK_SLEW_TARGET_PS) ps at the typical corner and [llength [dict get $clock_end partial]] nets are open (see $::env(REPORTS_DIR)/clock_slew.rpt)"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_touched_antennas.log
if {![design_is_routed]} {
  # the nets are listed and the database kept for diagnosis, outside the
  # stage's result
  design_is_routed -verbose
  file mkdir $::env(ECO_RESULTS)
  orfs_write_db $::env(ECO_RESULTS)/eco_unrouted.odb
  error "eco_touched.tcl: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

file mkdir $::env(ECO_RESULTS)
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
