// ============================================================================
// workload_trace.vlt : traced signals of the workload activity run
// ============================================================================

`verilator_config

// Nets of the top and of one partition
tracing_off -scope "himlung_tb" -levels 1
tracing_off -scope "himlung_tb.activity_window*"
tracing_off -scope "himlung_tb.dut.u_partition_1*"
tracing_off -scope "himlung_tb.dut.u_partition_2*"
tracing_off -scope "himlung_tb.dut.u_partition_3*"

// A module's signals are left out when its instance or its declaration is
// in a file that is off, so the models' files are off and the bench's is
// not.  Traced, the bench's forked ring tasks stop Verilator 5.046 with an
// internal error, so its own scope is off above.
tracing_off -file "*/cells.v"
tracing_off -file "*/sg13g2_slgcp_1.v"
tracing_off -file "*/RM_IHPSG13_*"
tracing_off -file "*/rtp_pkg.sv"
