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
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# With incremental global routing only the touched nets are routed again.
# Without it (the top, where the router crashed while repair_timing undid
# a move under incremental routing), every signal net is routed again from
# a new global route once the repair is done.
remove_fillers
if {$::eco_incremental} {
  global_route -start_incremental
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100

# Hold repair keeps the setup margin too: with the hold margin of the tree
# stage it put 1.3 ns of delay cells on a BIST clear path of the partition,
# which then missed setup by 0.95 ns at sign-off.
repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin $::eco_setup_margin
set placement_args {}
if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
  set placement_args $::env(DETAIL_PLACEMENT_ARGS)
}
detailed_placement {*}$placement_args
check_placement -verbose

# nets of every new, resized or moved cell lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
if {$::eco_incremental} {
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_timing.tcl: [dict size $touched] nets rerouted"
  global_route -end_incremental
} else {
  # An incremental global route begun after the repair knows no touched
  # net, and the first round of this mode stopped in detailed routing with
  # a net whose old guides missed its new pin (DRT-0206).  So every signal
  # and clock net loses its wires and its guides come from a whole global
  # route with the level's layer settings.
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
  error "eco_timing.tcl: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

file mkdir $::env(ECO_RESULTS)
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
