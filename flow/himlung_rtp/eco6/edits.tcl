# ============================================================================
# edits.tcl : clock pin access in the spine, early top clock leaves
# ============================================================================

set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Via stacks at the partitions' clock pins
# ----------------------------------------------------------------------------
# Each partition's clock pin lies between the two straps of a TopMetal1
# pair, whose via stacks reach every Metal1 rail of the spine with pads on
# Metal2 to Metal5.  The pads leave the trunk no Metal4 track to the pin,
# and global routing took Metal2 across the spine instead.  The stacks
# within 8 um of a pin column inside the spine are removed; the rails
# there are fed by the next pairs, 45.6 um to either side.
set spine_low  -1
set spine_high -1
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtp_partition"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {$spine_high < 0 ? [$box yMin] : min($spine_high, [$box yMin])}]
  }
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  if {!$found} {
    error "edits.tcl: [$inst getName]/core_clk has no pin shape"
  }
  lappend columns $x
}
if {$spine_low < 0 || $spine_high <= $spine_low} {
  error "edits.tcl: no spine found between the partitions"
}

set reach [expr {8 * $dbu}]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] <= $spine_low || [$box yMax] >= $spine_high} continue
      set near 0
      foreach x $columns {
        if {[$box xMin] >= $x - $reach && [$box xMax] <= $x + $reach} {
          set near 1
        }
      }
      if {!$near} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
      } else {
        set bottom [[$box getTechLayer] getRoutingLevel]
        if {$bottom <= 1} continue
      }
      # Metal1 rails and the TopMetal1 to TopMetal2 vias stay
      if {$bottom < 1 || $bottom > 5} continue
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "edits.tcl: [llength $columns] clock pins, $removed supply shapes removed in the spine"
if {$removed == 0} {
  error "edits.tcl: no via stack found at the partitions' clock pins"
}

# ----------------------------------------------------------------------------
# Early top clock leaves
# ----------------------------------------------------------------------------
# Flat timing of the fifth round put the top's earliest registers at
# 2.898 ns at the slow corner, midway between early and late arrival, and
# the partitions' latest at 3.646 ns: 0.748 ns of skew against 0.7.  The
# top's tree was balanced on estimated wires, which overstated it.  Each
# top leaf net with a register under 3.0 ns gets a buffer at its driver.
set early_limit 3.0
set leaf_buffer sg13g2_buf_4

proc slow_midpoint {pin} {
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
        lappend values [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  if {$values eq {}} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

proc top_register_arrivals {} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[string match u_partition_* [get_full_name $pin]]} continue
    set arrival [slow_midpoint $pin]
    if {$arrival eq ""} continue
    set net [get_nets -of_objects $pin]
    set ::leaf_sta_name([[sta::sta_to_db_net $net] getName]) [get_full_name $net]
    dict lappend leaves [[sta::sta_to_db_net $net] getName] $arrival
  }
  return $leaves
}

sta::worst_slack_cmd max
set leaves [top_register_arrivals]
set first_before [tcl::mathfunc::min {*}[concat {*}[dict values $leaves]]]
set buffered 0
dict for {net_name arrivals} $leaves {
  if {[tcl::mathfunc::min {*}$arrivals] >= $early_limit} continue
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "edits.tcl: clock leaf $net_name has no driving cell"
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell $leaf_buffer -net $::leaf_sta_name($net_name) \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_leaf_buf_$buffered -net_name eco_leaf_net_$buffered
  incr buffered
}
sta::worst_slack_cmd max
set leaves [top_register_arrivals]
set first_after [tcl::mathfunc::min {*}[concat {*}[dict values $leaves]]]
puts [format "edits.tcl: %d clock leaves buffered, earliest top register %.3f ns before, %.3f ns after (estimate)" \
  $buffered $first_before $first_after]
