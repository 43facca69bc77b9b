# ============================================================================
# balance.tcl : clock trunk to the partitions and tree delay
# ============================================================================

# The trunk:
#
#   core_clk pin (south edge, foot of the plain channel)
#     -> clk_junction, in the spine above the channel
#          -> clk_west and clk_east, in the spine at the partitions' clock
#             pins, each driving the north and the south partition
#          -> a chain of delay buffers, then the top's own tree
#
# (or delay buffers ahead of clk_west and clk_east, where the top's own tree
# is the later one)
#
# The partitions' flip-flops see their clock pin's arrival plus the internal
# insertion delay of the slow view (its min and max clock tree paths).  The
# top's tree is delayed to the middle of that range, one buffer at a time,
# so that each step is measured on the placed tree.
source $::env(LEVEL_DIR)/geometry.tcl

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

proc trunk_buffer {name x y} {
  set x [expr {$::core_x0 + round(($x - $::core_x0) / 0.48) * 0.48}]
  set y [expr {$::core_y0 + round(($y - $::core_y0) / 3.78) * 3.78}]
  set inst [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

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

# insert_buffer appends a number to the names it is given, so the new
# buffer is found as the driver of the pins it now feeds
proc insert_ahead {master net pins x y name} {
  insert_buffer -buffer_cell $master -net $net -load_pins [get_pins $pins] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
  set iterm [[ord::get_db_block] findITerm [lindex $pins 0]]
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      return "[[$driver getInst] getName]/A"
    }
  }
  error "balance.tcl: no buffer ahead of [lindex $pins 0]"
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set ::core_x0 $core_x0
set ::core_y0 $core_y0
set ::trunk_master $trunk_master

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
set west_pins {}
set east_pins {}
foreach iterm $::partition_clock_pins {
  lassign [[$iterm getInst] getLocation] x y
  if {[ord::dbu_to_microns $x] < $channel_x0} {
    lappend west_pins $iterm
  } else {
    lappend east_pins $iterm
  }
}
if {[llength $west_pins] != 2 || [llength $east_pins] != 2} {
  error "balance.tcl: expected two partitions on each side of the channel"
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set clock_net  [[$block findBTerm core_clk] getNet]
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_roots $iterm
  }
}
set junction   [trunk_buffer clk_junction [expr {($channel_x0 + $channel_x1) / 2.0}] $spine_mid]
set west       [trunk_buffer clk_west [pin_x [lindex $west_pins 0]] $spine_mid]
set east       [trunk_buffer clk_east [pin_x [lindex $east_pins 0]] $spine_mid]

[$junction findITerm A] connect $clock_net
trunk_net clk_spine    $junction [concat [list [$west findITerm A] [$east findITerm A]] $tree_roots]
trunk_net clk_west_pin $west     $west_pins
trunk_net clk_east_pin $east     $east_pins
puts "balance.tcl: trunk to [llength $::partition_clock_pins] partitions, [llength $tree_roots] tree roots"

# ----------------------------------------------------------------------------
# Tree delay
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(RTP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

lassign [view_insertion $::env(PARTITION_RESULTS)/rtp_partition_slow.lib] inner_min inner_max
set target [expr {[mean_arrival [get_pins u_partition_*/core_clk]] + ($inner_min + $inner_max) / 2.0}]

# flip-flop and SRAM clock pins of the core clock's tree
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match *lgcp* [get_property $cell ref_name]]} continue
  if {[string match u_config_ring* [get_full_name $cell]]} continue
  lappend register_pins $pin
}
set register_pins [concat $register_pins [get_pins -hierarchical */*_CLK]]

set root_pins [lmap iterm $tree_roots {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
set added 0
set mean [mean_arrival $register_pins]
puts [format "balance.tcl: partition flip-flops at %.3f ns, top registers at %.3f ns" $target $mean]
lassign [$junction getLocation] chain_x chain_y
while {$mean < $target - 0.05 && $added < 60} {
  incr added
  set root_pins [list [insert_ahead sg13g2_buf_8 clk_spine $root_pins \
    $chain_x [expr {$chain_y + ($added % 20) * 3780}] clk_delay]]
  estimate_parasitics -placement
  set mean [mean_arrival $register_pins]
}
puts [format "balance.tcl: %d delay buffers, top registers at %.3f ns" $added $mean]

# A top tree later than the partitions delays the partition branches instead.
set partition_pins [list clk_west/A clk_east/A]
set delayed 0
while {$mean > $target + 0.05 && $delayed < 20} {
  incr delayed
  set partition_pins [list [insert_ahead sg13g2_buf_16 clk_spine $partition_pins \
    $chain_x [expr {$chain_y - $delayed * 3780}] clk_partition_delay]]
  estimate_parasitics -placement
  set target [expr {[mean_arrival [get_pins u_partition_*/core_clk]] + ($inner_min + $inner_max) / 2.0}]
}
puts [format "balance.tcl: %d partition delay buffers, partition flip-flops at %.3f ns" $delayed $target]
detailed_placement -max_displacement {800 1600}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# Every branch of the top's own tree is delayed to the same target, and the
# clock nets are held to the fanout and slew limits.  The tree is repaired
# for timing only after that.
source $::env(LEVEL_DIR)/cts/leaves.tcl

source $::env(HOOK_DIR)/post_cts.tcl

# ----------------------------------------------------------------------------
# Rebuffer chains
# ----------------------------------------------------------------------------
# Setup repair strung dozens of rebuffer cells in a row on side paths
# (4.5 ns on one hit queue path) and then failed on them.  They are taken
# out, and setup is repaired again without new buffers, then hold.
set chains [lmap cell [get_cells -quiet rebuffer*] {get_full_name $cell}]
puts "balance.tcl: [llength $chains] rebuffer cells removed"
if {[llength $chains]} {
  remove_buffers {*}$chains
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -setup_margin 0 -repair_tns 100 -match_cell_footprint
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
  detailed_placement -max_displacement {800 1600}
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# The trunk, from core_clk to each partition's clock pin, runs at twice the
# default width and spacing from here through routing.  The tree builder's
# own spacing rule on its upper nets made global routing stop in repair at
# the partition (GRT-0183), so only the trunk keeps a rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
create_ndr -name clock_trunk -spacing *2 -width *2
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk {}
foreach iterm $::partition_clock_pins {
  set net [$iterm getNet]
  while {$net ne "NULL" && [lsearch -exact $trunk $net] < 0} {
    lappend trunk $net
    if {[llength [$net getBTerms]]} break
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set next [[[$driver getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
}
foreach net $trunk {
  $net setNonDefaultRule $trunk_rule
}
puts "balance.tcl: [llength $trunk] trunk nets on the clock_trunk rule"

# ----------------------------------------------------------------------------
# Flat estimate
# ----------------------------------------------------------------------------
# The partitions' flip-flops lie between their clock pin's arrival plus the
# slow view's shortest and longest clock tree path.
leaves::survey
set pin_arrivals [lmap pin [get_pins u_partition_*/core_clk] {get_property $pin arrival_max_rise}]
lassign [lrange $leaves::core 2 3] top_first top_last
set flat_first [expr {min($top_first, [tcl::mathfunc::min {*}$pin_arrivals] + $inner_min)}]
set flat_last  [expr {max($top_last, [tcl::mathfunc::max {*}$pin_arrivals] + $inner_max)}]
puts [format "balance.tcl: flat estimate (slow, placement parasitics): top registers %.3f to %.3f ns,\
  partition flip-flops %.3f to %.3f ns, skew %.3f ns, insertion %.3f ns" \
  $top_first $top_last [expr {[tcl::mathfunc::min {*}$pin_arrivals] + $inner_min}] \
  [expr {[tcl::mathfunc::max {*}$pin_arrivals] + $inner_max}] [expr {$flat_last - $flat_first}] $flat_last]

report_worst_slack -max
report_worst_slack -min
report_tns
