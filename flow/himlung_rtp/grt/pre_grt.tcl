# ============================================================================
# pre_grt.tcl : clock trunk rules and partition pin diodes
# ============================================================================

set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set offset [ord::microns_to_dbu 12.0]

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------
# The trunk runs from core_clk to each partition's clock pin, up the plain
# channel and along the spine, at twice the default width and spacing.
# Every clock net stays on Metal4 to TopMetal1.  With Metal5 and TopMetal1
# alone, the column's leaf nets had only TopMetal1 for their vertical runs,
# and global routing overflowed there by 3,272 on that layer.
# The tree builder's own wide-spacing rule on its upper nets made global
# routing stop in repair at the partition (GRT-0183), so it is taken off
# and only the trunk keeps a rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
create_ndr -name clock_trunk -spacing *2 -width *2
set trunk_rule [$block findNonDefaultRule clock_trunk]
set_routing_layers -clock Metal4-TopMetal1

# The plain channel holds no cells, and its TopMetal1 strap pair left the
# trunk too few tracks there: global routing overflowed along the channel
# on core_clk alone.  The pair is removed with every via and via stack
# piece under it, and with its stubs at the die edge.
source $::env(LEVEL_DIR)/geometry.tcl
set channel_lo [ord::microns_to_dbu $channel_x0]
set channel_hi [ord::microns_to_dbu $channel_x1]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
      if {[$shape xMin] >= $channel_lo && [$shape xMax] <= $channel_hi} {
        lappend straps [list [$shape xMin] [$shape xMax]]
      }
    }
    foreach strap $straps {
      lassign $strap x0 x1
      foreach shape [$swire getWires] {
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {[$shape isVia] ? ($centre >= $x0 && $centre <= $x1) : ([$shape xMin] >= $x0 && [$shape xMax] <= $x1)} {
          odb::dbSBox_destroy $shape
        }
      }
      incr removed
    }
  }
  # The net's pin shapes share one pin, which is written anew without the
  # pair's two stubs.
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      set dropped 0
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq "TopMetal1" && [$box xMin] >= $channel_lo && [$box xMax] <= $channel_hi} {
          incr dropped
        } else {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {!$dropped} continue
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus FIRM
    }
  }
}
puts "pre_grt.tcl: $removed TopMetal1 straps removed from the plain channel"

set trunk {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtp_partition"} continue
  set net [[$inst findITerm core_clk] getNet]
  while {$net ne "NULL" && [lsearch -exact $trunk $net] < 0} {
    lappend trunk $net
    if {[llength [$net getBTerms]]} break
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
}
foreach net $trunk {
  $net setNonDefaultRule $trunk_rule
}
puts "pre_grt.tcl: [llength $trunk] trunk nets on the clock_trunk rule"

# ----------------------------------------------------------------------------
# Partition pin diodes
# ----------------------------------------------------------------------------
# The partition abstract carries no antenna figures, so wires that end at
# its pins can break the antenna rule in the GDS while check_antennas
# passes.  A diode stands outside each partition input, and beside each
# gate that a partition output drives.
proc add_diode {block master net x y name} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtp_partition"} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] < $middle} {
        set y [expr {[$box yMin] - $offset}]
      } else {
        set y [expr {[$box yMax] + $offset}]
      }
      add_diode $block $diode $net $x $y diode_pin_[incr count]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode $net $x $y diode_load_[incr count]
      }
    }
  }
}
puts "pre_grt.tcl: $count partition pin diodes"

detailed_placement -max_displacement {800 1600}
check_placement -verbose
global_connect
