# ============================================================================
# eco_timing.tcl : timing and electrical repair on a routed level
# ============================================================================

# The level's own eco/eco_timing.tcl sets ::eco_setup_margin,
# ::eco_hold_margin and ::eco_incremental and sources this.  The repair
# routes only the nets it touched.  The result is the fill stage of the eco
# variant.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
puts "eco_timing.tcl: before, setup [sta::format_time [sta::worst_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3]"

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# With incremental global routing the repair sees global-route parasitics
# on the nets it changes.  Without it (the top, where the router crashed
# while repair_timing undid a move) the whole design is estimated from the
# placement.
remove_fillers
if {$::eco_incremental} {
  global_route -start_incremental
} else {
  estimate_parasitics -placement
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
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_timing.tcl: [dict size $touched] nets rerouted"
if {!$::eco_incremental} {
  global_route -start_incremental
}
global_route -end_incremental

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
