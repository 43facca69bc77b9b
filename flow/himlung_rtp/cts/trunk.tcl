# ============================================================================
# trunk.tcl : core clock trunk to the partitions and the top's tree
# ============================================================================

# The trunk is built by hand and the tree builder only gets the top's own
# register nets.  Left to itself, it put the partitions, SRAMs and clock
# gates on one macro tree and delayed the register tree by 6 ns to match the
# partitions' internal insertion delay.
#
#   core_clk pin (south edge, foot of the plain channel)
#     -> clk_junction, in the spine above the channel
#          -> clk_west and clk_east, in the spine at the partitions' clock
#             pins, each driving the north and the south partition
#          -> clk_regs_root, at the centre of the top's own registers, whose
#             net the tree builder buffers (with the clock gates' nets and
#             the ring clock)

source $::env(LEVEL_DIR)/geometry.tcl

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set site_width   0.48
set row_height   3.78

proc trunk_buffer {name x y} {
  set x [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
  set y [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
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

set ::core_x0 $core_x0
set ::core_y0 $core_y0
set ::site_width $site_width
set ::row_height $row_height
set ::trunk_master $trunk_master

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set clock_net [[$block findBTerm core_clk] getNet]
set west_pins {}
set east_pins {}
set register_pins {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rtp_partition"} {
    lassign [$inst getLocation] x y
    if {[ord::dbu_to_microns $x] < $channel_x0} {
      lappend west_pins $iterm
    } else {
      lappend east_pins $iterm
    }
  } else {
    lappend register_pins $iterm
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
  }
}
if {[llength $west_pins] != 2 || [llength $east_pins] != 2} {
  error "trunk.tcl: expected two partitions on each side of the channel"
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Buffers and nets
# ----------------------------------------------------------------------------
set channel_mid [expr {($channel_x0 + $channel_x1) / 2.0}]
set count       [llength $register_pins]

set junction   [trunk_buffer clk_junction $channel_mid $spine_mid]
set west       [trunk_buffer clk_west [pin_x [lindex $west_pins 0]] $spine_mid]
set east       [trunk_buffer clk_east [pin_x [lindex $east_pins 0]] $spine_mid]
set regs_root  [trunk_buffer clk_regs_root [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

[$junction findITerm A] connect $clock_net
trunk_net clk_spine    $junction  [list [$west findITerm A] [$east findITerm A] [$regs_root findITerm A]]
trunk_net clk_west_pin $west      $west_pins
trunk_net clk_east_pin $east      $east_pins
set regs_net [trunk_net clk_regs $regs_root $register_pins]

puts [format "trunk.tcl: junction (%.1f, %.1f), %d register sinks from (%.1f, %.1f)" \
  $channel_mid $spine_mid $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# ----------------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------------
# Gated nets get a tree only if they are listed, so every clock gate's
# output is named, and so is the ring clock.
set tree_nets [list clk_regs [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}
puts "trunk.tcl: [llength $tree_nets] nets for the tree builder"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets [join $tree_nets " "]]
