# ============================================================================
# grt_repair.tcl : repair after global routing, crash and workaround
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set route_args [list -congestion_iterations 30 -congestion_report_iter_step 5]

# ----------------------------------------------------------------------------
# crash: the global route stage's own repair
# ----------------------------------------------------------------------------
if {$::env(REPRO_STEP) eq "crash"} {
  pin_access
  global_route {*}$route_args
  estimate_parasitics -global_routing
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing_helper
  puts "grt_repair.tcl: repair_timing returned"
  exit
}

# ----------------------------------------------------------------------------
# avoid: repair on the global routes, then pin access and a full route
# ----------------------------------------------------------------------------
# Pin access runs only after the repair, so the incremental routes made
# during repair never enter the router's pin access update, where the stage
# crashed.  The repair then takes about ten times longer.
global_route {*}$route_args
estimate_parasitics -global_routing
puts "grt_repair.tcl: before repair, setup [sta::format_time [sta::worst_slack_cmd max] 3]"
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

pin_access
global_route {*}$route_args -verbose
estimate_parasitics -global_routing
puts "grt_repair.tcl: after full route, setup [sta::format_time [sta::worst_slack_cmd max] 3],\
 hold [sta::format_time [sta::worst_slack_cmd min] 3]"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
