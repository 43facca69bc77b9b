# ============================================================================
# rtp_partition.sdc : partition constraints for func, shift and bist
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
  error "rtp_partition.sdc: unknown mode $sdc_mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
  set core_period 50.0
} else {
  set core_period 7.27
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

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
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports test_se]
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

set data_inputs  [get_ports {hit_valid hit_x hit_y hit_mask hit_eoe seed_valid seed_kind seed_slot seed_word seed_data result_ready bist_start}]
set data_outputs [get_ports {hit_ready seed_ready result_valid result_data bist_done bist_fail}]
set test_inputs  [get_ports {test_mode test_se test_si}]
set test_outputs [get_ports test_so]

# Every hit_, seed_, result_ and bist_ port is driven or captured by a top
# register at the spine, up to about 2 mm of wire away.  An input leaves the
# top half of the 7.27 ns cycle (3.635 ns) for that register's clock to
# output and the wire with its repeaters.  An output comes from a register
# at the pin and leaves the top 5.77 ns, because the top's ready and merge
# logic after these ports runs across the spine in the same cycle.  In shift
# the ports carry nothing but are held to half the 50 ns period, like every
# scan port.
if {$sdc_mode eq "shift"} {
  set input_budget  25.0
  set output_budget 25.0
} else {
  set input_budget  3.635
  set output_budget 5.77
}
set_input_delay  {*}$core_edge -max $input_budget  $data_inputs
set_input_delay  {*}$core_edge -min 0.0            $data_inputs
set_output_delay {*}$core_edge -max $output_budget $data_outputs
set_output_delay {*}$core_edge -min 0.0            $data_outputs

# The reset is timed from the pin by the bound under Exceptions, so its
# delay outside is taken as zero.
set_input_delay  {*}$core_edge -max 0.0 [get_ports core_rst_n]
set_input_delay  {*}$core_edge -min 0.0 [get_ports core_rst_n]

# scan ports, half the shift period
set_input_delay  {*}$core_edge -max 25.0 $test_inputs
set_input_delay  {*}$core_edge -min 0.0  $test_inputs
set_output_delay {*}$core_edge -max 25.0 $test_outputs
set_output_delay {*}$core_edge -min 0.0  $test_outputs

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
# core_rst_n is asynchronous: it asserts every register's reset directly and
# is released through the reset synchronizer, so it is bounded to one core
# period from the pin and has no hold check.
set_max_delay 7.27 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Outside shift the scan data ports are never sampled: test_si only feeds
# scan inputs that test_se deselects (the scan cells' setup arcs ignore the
# select), and test_so only shows the last register of each chain.  Their
# 25 ns shift budgets are therefore not held against the 7.27 ns clock.
if {$sdc_mode ne "shift"} {
  set_false_path -setup -from [get_ports test_si]
  set_false_path -setup -to   $test_outputs
}

# test_mode and test_se are static in every mode that sign-off times, so
# the flow leaves their 25 ns budgets out of its setup repair.
if {$sdc_mode eq "flow"} {
  set_false_path -setup -from [get_ports {test_mode test_se}]
}
