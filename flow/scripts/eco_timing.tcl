# ============================================================================
# eco_timing.tcl : timing and electrical repair on a routed level
# ============================================================================

# The level's own eco/eco_timing.tcl sets ::eco_setup_margin,
# ::eco_hold_margin and ::eco_incremental and sources this.  The result is
# the fill stage of the eco variant.
#
# The repair reads sign-off's own extraction of the routed base, one SPEF
# for each corner (ECO_SPEF_DIR, written by 'signoff run ... --only
# parasitics').  The flow's single typical extraction had read the
# partition's worst path +0.01 ns where sign-off found -0.93 ns: sign-off
# scales capacitance for the slow and fast corners and sets its own cut
# resistances, so a repair on the flow's extraction missed what sign-off
# sees.
#
# The nets that the repair creates or changes have no extraction.  So the
# placement estimate is made first and the SPEFs are read over it: each
# net in them takes its extracted parasitics, and the repair estimates
# every net it touches from the placement.  Without the estimate, a round
# read new nets as bare pin loads and left a sg13g2_buf_1 of its own on a
# 235 fF net (1.48 ns slew, -0.90 ns at sign-off, run part_eco3_timing).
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
    error "eco_timing.tcl: sign-off's extraction $spef is missing"
  }
  read_spef -corner $corner $spef
}
puts "eco_timing.tcl: before, setup [sta::format_time [sta::worst_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3]"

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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The repair runs on the estimate and the SPEFs alone, with no global
# route open: under incremental global routing it stopped in the router at
# its first move on the partition (GRT-0703), and on the top the router
# crashed while repair_timing undid a move (run record "Global route repair
# crash").  Routing follows the repair: with ::eco_incremental only the
# touched nets are routed again, otherwise every signal net is, from a new
# global route.
repair_design -slew_margin 20 -cap_margin 20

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
    error "eco_timing.tcl: capacitance report names $pin_name, which is not a cell pin"
  }
  if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco_timing.tcl: $pin_name has no pin shape"
  }
  # without -buffer_name and -net_name, insert_buffer crashed in the
  # name maker (odb::_dbBlock::makeNewName)
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_macro_buf_$macro_buffers -net_name eco_macro_net_$macro_buffers
  incr macro_buffers
}
puts "eco_timing.tcl: $macro_buffers macro outputs buffered"
# Setup repair may insert buffers only where the level allows it
# (::eco_setup_buffering).  On the partition, buffering strung 24 rebuffer
# cells in a row on a solver lane path, which the repair estimated at
# +0.378 ns and sign-off measured at -0.487 ns (rtp_partition_signoff_8).
set setup_args {}
if {[info exists ::eco_setup_buffering] && !$::eco_setup_buffering} {
  lappend setup_args -skip_buffering
}
repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 {*}$setup_args
set chained 0
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [string match rebuffer* [[$load getInst] getName]]} {
        incr chained
      }
    }
  }
}
puts "eco_timing.tcl: after setup repair, setup [sta::format_time [sta::worst_slack_cmd max] 3], $chained rebuffer cells driving another"

# Hold repair keeps the setup margin too: with the hold margin of the tree
# stage it put 1.3 ns of delay cells on a BIST clear path of the partition,
# which then missed setup by 0.95 ns at sign-off.
repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin $::eco_setup_margin
puts "eco_timing.tcl: after repair, setup [sta::format_time [sta::worst_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3]"
report_check_types -max_slew -max_capacitance -max_fanout -violators
# Legalization runs inside the incremental global route, so that the
# router sees each moved cell.
if {$::eco_incremental} {
  global_route -start_incremental
}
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
puts "eco_timing.tcl: [llength $locked] unchanged cells locked for legalization"
detailed_placement {*}$placement_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of every new, resized, moved or reconnected cell lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [eco_inst_record $inst]
  if {[info exists before($name)] && $before($name) eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
if {$::eco_incremental} {
  # The incremental route began after the repair, so it has seen only the
  # cells that legalization moved, and it does not take up the nets that
  # the repair created (they stayed unrouted on the partition, ODB-0232),
  # which is why both levels now use the other mode.  Each touched net is marked for it by
  # taking one pin off and on again, which the router hears; without that,
  # a net kept guides that missed its new pin and detailed routing stopped
  # (DRT-0206, first top round).
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 0} {
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "eco_timing.tcl: [dict size $touched] nets rerouted"
  global_route -end_incremental
} else {
  # Every signal and clock net loses its wires and its guides come from a
  # whole global route with the level's layer settings.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco_timing.tcl: [dict size $touched] nets touched, $rerouted nets rerouted"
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
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$grt_args
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed 1 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  # the nets are listed and the database kept for diagnosis, outside the
  # stage's result
  design_is_routed -verbose
  file mkdir $::env(ECO_RESULTS)
  orfs_write_db $::env(ECO_RESULTS)/eco_unrouted.odb
  error "eco_timing.tcl: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

file mkdir $::env(ECO_RESULTS)
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
