# ============================================================================
# edits.tcl : repeater set and macro input hold delays
# ============================================================================

source $::env(LEVEL_DIR)/dont_use.tcl

# ----------------------------------------------------------------------------
# Macro input hold
# ----------------------------------------------------------------------------
# Hold repair fixed a queue SRAM data input only through the estimate of
# its driver's net, which the repair had loaded with delay cells for other
# endpoints; once routed and extracted, that net was lighter and the input
# read -0.002 ns again (himlung_rtp_eco_1).  Each macro input under the
# hold margin on sign-off's extraction therefore gets a delay cell of its
# own at the pin before the repair runs.
set hold_limit $::eco_hold_margin
sta::redirect_string_begin
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $hold_limit -format end
set hold_report [sta::redirect_string_end]

set macro_pins {}
foreach line [split $hold_report "\n"] {
  if {![regexp {^(\S+/\S+) \((RM_IHPSG13_\S+)\)\s+\S+\s+\S+\s+(\S+)} $line -> pin_name master slack]} continue
  if {[lsearch -exact $macro_pins $pin_name] < 0} {
    lappend macro_pins $pin_name
  }
}

set delayed 0
foreach pin_name $macro_pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "edits.tcl: $pin_name has no pin shape"
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [[$iterm getNet] getName] \
    -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_delay_$delayed -net_name eco_hold_net_$delayed
  incr delayed
}
puts "edits.tcl: $delayed macro inputs under $hold_limit ns of hold given a delay cell"

