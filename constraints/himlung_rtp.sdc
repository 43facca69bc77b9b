# ============================================================================
# himlung_rtp.sdc : top-level constraints for func, shift and bist
# ============================================================================

# The mode comes from the sign-off run or the flow, and is func by default.
# The flow's own mode (flow) is func with the test ports left free.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(FLOW_SDC_MODE)]} {
  set sdc_mode $::env(FLOW_SDC_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift bist flow}} {
  error "himlung_rtp.sdc: unknown mode $sdc_mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
  set core_period 50.0
} else {
  set core_period 7.27
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 50.0         [get_ports ring_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# func and bist hold scan off, shift holds it on.  The flow leaves both
# free, so that test_se is buffered like any net and the shift paths into
# the scan inputs get hold repair.
# Both resets stay high in shift, as the shift procedure requires, since
# each reset synchronizer then passes its pin straight through.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports test_se]
  set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]
} elseif {$sdc_mode ne "flow"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports test_se]
}

# ----------------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# In shift every core port is held to half the 50 ns period.
if {$sdc_mode eq "shift"} {
  set hit_budget    25.0
  set seed_budget   25.0
  set result_budget 25.0
} else {
  set hit_budget    4.73
  set seed_budget   3.3
  set result_budget 2.9
}

# hit port, west edge
set_input_delay  {*}$core_edge -max $hit_budget [get_ports {hit_valid hit_data}]
set_input_delay  {*}$core_edge -min 0.0         [get_ports {hit_valid hit_data}]
set_output_delay {*}$core_edge -max $hit_budget [get_ports hit_ready]
set_output_delay {*}$core_edge -min 0.0         [get_ports hit_ready]

# seed port, north edge
set_input_delay  {*}$core_edge -max $seed_budget [get_ports {seed_valid seed_data}]
set_input_delay  {*}$core_edge -min 0.0          [get_ports {seed_valid seed_data}]
set_output_delay {*}$core_edge -max $seed_budget [get_ports seed_ready]
set_output_delay {*}$core_edge -min 0.0          [get_ports seed_ready]

# result port, east edge
set_input_delay  {*}$core_edge -max $result_budget [get_ports result_ready]
set_input_delay  {*}$core_edge -min 0.0            [get_ports result_ready]
set_output_delay {*}$core_edge -max $result_budget [get_ports {result_valid result_data}]
set_output_delay {*}$core_edge -min 0.0            [get_ports {result_valid result_data}]

# ring port, south edge
set_input_delay  {*}$ring_edge -max 25.0 [get_ports {ring_in ring_in_frame}]
set_input_delay  {*}$ring_edge -min 0.0  [get_ports {ring_in ring_in_frame}]
set_output_delay {*}$ring_edge -max 25.0 [get_ports {ring_out ring_out_frame}]
set_output_delay {*}$ring_edge -min 0.0  [get_ports {ring_out ring_out_frame}]

# Both resets are timed from the pin by the bounds under Exceptions, so
# their delay outside is taken as zero.
set_input_delay  {*}$core_edge -max 0.0 [get_ports core_rst_n]
set_input_delay  {*}$core_edge -min 0.0 [get_ports core_rst_n]
set_input_delay  {*}$ring_edge -max 0.0 [get_ports ring_rst_n]
set_input_delay  {*}$ring_edge -min 0.0 [get_ports ring_rst_n]

# scan ports, south edge.  The last chain ends on the ring's registers, so
# its output is timed on ring_clk.
set core_scan_outputs [get_ports {test_so[0] test_so[1] test_so[2] test_so[3] test_so[4] test_so[5] test_so[6]}]
set ring_scan_output  [get_ports {test_so[7]}]
set_input_delay  {*}$core_edge -max 25.0 [get_ports {test_mode test_se test_si}]
set_input_delay  {*}$core_edge -min 0.0  [get_ports {test_mode test_se test_si}]
set_output_delay {*}$core_edge -max 25.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0  $core_scan_outputs
set_output_delay {*}$ring_edge -max 25.0 $ring_scan_output
set_output_delay {*}$ring_edge -min 0.0  $ring_scan_output

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
# ring_clk and core_clk are asynchronous.  Every path between them ends in a
# two-flop synchronizer or in data that a synchronized four-phase handshake
# holds stable, so it is bounded to one core period and has no hold check.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Both resets are asynchronous: each asserts its registers directly and is
# released through its own synchronizer, so each is bounded to one core
# period from the pin and has no hold check.
set_max_delay 7.27 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Outside shift the scan data ports are never sampled: test_si only feeds
# scan inputs that test_se deselects (the scan cells' setup arcs ignore the
# select), and test_so only shows the last register of each chain.  Their
# 25 ns shift budgets are therefore not held against the 7.27 ns clock.
if {$sdc_mode ne "shift"} {
  set_false_path -setup -from [get_ports test_si]
  set_false_path -setup -to   [get_ports test_so]
}

# test_mode and test_se are static in every mode that sign-off times, so
# the flow leaves their 25 ns budgets out of its setup repair.
if {$sdc_mode eq "flow"} {
  set_false_path -setup -from [get_ports {test_mode test_se}]
}
