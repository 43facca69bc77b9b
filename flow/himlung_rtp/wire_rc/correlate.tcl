# ============================================================================
# correlate.tcl : placement wire estimate of the routed top
# ============================================================================

# Writes the placement estimate of every net as SPEF, with the platform's
# wire values, and a list of the nets by kind for correlate.py.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
remove_fillers

set out $::env(CORRELATION_DIR)
file mkdir $out
estimate_parasitics -placement -spef_file $out/estimate.spef

# ----------------------------------------------------------------------------
# Net kinds
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set stream [open $out/nets.csv w]
puts $stream "net,kind,loads"
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set kind other
  set loads 0
  foreach iterm [$net getITerms] {
    set partition [expr {[[[$iterm getInst] getMaster] getName] eq "rtp_partition"}]
    if {[$iterm isInputSignal]} {
      incr loads
      if {$partition && $kind eq "other"} {
        set kind broadcast
      }
    } elseif {$partition && [$iterm isOutputSignal]} {
      set kind gather
    }
  }
  if {$type eq "CLOCK"} {
    set kind [expr {[$net getNonDefaultRule] ne "NULL" ? "trunk" : "clock"}]
  }
  puts $stream "[$net getName],$kind,$loads"
}
close $stream
puts "correlate.tcl: estimate and net kinds written to $out"

# ----------------------------------------------------------------------------
# Timing on each estimate and on the extraction
# ----------------------------------------------------------------------------
proc timing_summary {label} {
  puts [format "correlate.tcl: %-10s setup %7.3f ns  hold %7.3f ns  slew misses %d  capacitance misses %d" \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc endpoint_slacks {file} {
  report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $file
}

timing_summary platform
endpoint_slacks $out/endpoints_platform.txt

source $::env(LEVEL_DIR)/wire_rc.tcl
estimate_parasitics -placement
timing_summary fitted
endpoint_slacks $out/endpoints_fitted.txt

foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  read_spef -corner $corner [file join $::env(CORRELATION_SPEF_DIR) $file]
}
timing_summary extracted
endpoint_slacks $out/endpoints_extracted.txt
