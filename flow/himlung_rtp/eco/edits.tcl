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

# ----------------------------------------------------------------------------
# Sink clock nets with a slow edge
# ----------------------------------------------------------------------------
# Sign-off of the repaired layout found two register clock pins over the
# clock slew limit of 150 ps at the typical corner, 151.12 ps at worst, on
# one net of 560 um that a slew buffer of the tree drives on Metal4 and
# Metal5 (himlung_rtp_signoff_9_trial).  That pin's slew was 182 ps at the
# slow corner on sign-off's extraction, and no other register clock pin
# was over 140 ps at typical or 180 ps at slow.  A clock net that reaches
# a register, clock gate or SRAM pin at over 165 ps on the slow extraction
# goes on the trunk's rule (double width and spacing) and is routed again
# with the trunk.  The partitions' clock nets are left as they are, since
# the top's tree is balanced to the latency that the partition's views
# give.
set clock_slew_limit 0.165
set block [ord::get_db_block]
set clock_rule [$block findNonDefaultRule clock_trunk]
if {$clock_rule eq "NULL"} {
  error "edits.tcl: the database has no clock_trunk rule"
}
set clock_ruled {}
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK" || [$db_net isSpecial]
      || [$db_net getNonDefaultRule] ne "NULL"} continue
  set worst 0
  set partition 0
  foreach pin [get_pins -quiet -of $net] {
    if {[get_property $pin direction] ne "input"} continue
    set master [get_property [get_cells -of $pin] ref_name]
    if {$master eq "rtp_partition"} {
      set partition 1
      break
    }
    if {[regexp {^sg13g2_(buf|inv|dly|clkbuf|antenna)} $master]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$partition || $worst <= $clock_slew_limit} continue
  $db_net setNonDefaultRule $clock_rule
  lappend clock_ruled [format "%s (%.3f ns)" [$db_net getName] $worst]
}
puts "edits.tcl: [llength $clock_ruled] clock nets over $clock_slew_limit ns at a sink put on the trunk's rule: [join $clock_ruled {, }]"
