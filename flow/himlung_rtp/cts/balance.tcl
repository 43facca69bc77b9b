# ============================================================================
# balance.tcl : top registers delayed to the partitions' flip-flops
# ============================================================================

# The partitions' flip-flops see their clock pin's arrival plus the
# internal insertion delay of the partition view (min and max clock tree
# paths of the slow view).  The top's registers are delayed to the middle
# of that range by a chain of buffers ahead of clk_regs_root, one at a
# time, so that each step is measured on the placed tree.
set block [ord::get_db_block]

proc view_insertion {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\[^\}\]*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "balance.tcl: no $kind in $file"
    }
    lappend values $value
  }
  return $values
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set ::clock_tree_built 1
source $::env(RTP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

lassign [view_insertion $::env(PARTITION_RESULTS)/rtp_partition_slow.lib] inner_min inner_max
set partition_pins [get_pins u_partition_*/core_clk]
set target [expr {[mean_arrival $partition_pins] + ($inner_min + $inner_max) / 2.0}]

# flip-flop and SRAM clock pins behind clk_regs_root, gated ones included
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match *lgcp* [get_property $cell ref_name]]} continue
  if {[get_property $pin arrival_max_rise] eq ""} continue
  lappend register_pins $pin
}
foreach pin [get_pins -hierarchical */*_CLK] {
  lappend register_pins $pin
}
set register_pins [lsearch -all -inline -not -regexp [lmap pin $register_pins {get_full_name $pin}] {^u_config_ring}]
set register_pins [get_pins $register_pins]

set root [$block findInst clk_regs_root]
lassign [$root getLocation] root_x root_y
set added 0
set mean [mean_arrival $register_pins]
puts [format "balance.tcl: partition flip-flops at %.3f ns, top registers at %.3f ns" $target $mean]
while {$mean < $target - 0.05 && $added < 60} {
  set input [[$root findITerm A] getNet]
  incr added
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$input getName] -load_pins clk_regs_root/A \
    -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns [expr {$root_y + $added * 3780}]]] \
    -buffer_name clk_delay_$added -net_name clk_delay_net_$added
  estimate_parasitics -placement
  set mean [mean_arrival $register_pins]
}
puts [format "balance.tcl: %d delay buffers, top registers at %.3f ns" $added $mean]
detailed_placement -max_displacement {800 1600}

source $::env(HOOK_DIR)/post_cts.tcl
