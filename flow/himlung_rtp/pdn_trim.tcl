# ============================================================================
# pdn_trim.tcl : top grid cleared at partitions and clock
# ============================================================================

# pdngen cuts the core grid's TopMetal1 straps over the partitions, but keeps
# a strap that only overlaps a partition's edge.  Such a strap would lie in
# the partition's TopMetal1 obstruction, so it is removed with every via
# under it.  The clearance is kept at 1.8 um, above the TopMetal1 spacing.

source $::env(LEVEL_DIR)/geometry.tcl

set clearance [ord::microns_to_dbu 1.8]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtp_partition"} continue
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

set channel_lo [ord::microns_to_dbu $channel_x0]
set channel_hi [ord::microns_to_dbu $channel_x1]

# ----------------------------------------------------------------------------
# Straps at partition edges and in the plain channel
# ----------------------------------------------------------------------------
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set straps {}
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue

      # The plain channel holds no cells, and its strap pair left the clock
      # trunk too few tracks there: global routing overflowed along the
      # channel on core_clk alone.
      if {[$shape xMin] >= $channel_lo && [$shape xMax] <= $channel_hi} {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $shape]
        continue
      }
      foreach area $keep_out {
        lassign $area x0 y0 x1 y1
        if {[$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $y1 && $y0 < [$shape yMax]} {
          lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $shape]
          break
        }
      }
    }
    # The via stacks under a strap leave Metal2 to Metal5 pads, some of
    # them as plain wires, and the strap's pin stubs at the die edge; all
    # go with it.  The Metal1 rails stay.
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1 shape
      foreach piece [$swire getWires] {
        if {$piece eq $shape} continue
        if {![$piece isVia] && [[$piece getTechLayer] getName] eq "Metal1"} continue
        set centre_x [expr {([$piece xMin] + [$piece xMax]) / 2}]
        set centre_y [expr {([$piece yMin] + [$piece yMax]) / 2}]
        if {$centre_x >= $x0 && $centre_x <= $x1 && $centre_y >= $y0 && $centre_y <= $y1} {
          odb::dbSBox_destroy $piece
        }
      }
      odb::dbSBox_destroy $shape
      incr removed
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set kept {}
          set dropped 0
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
              incr dropped
            } else {
              lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
          if {!$dropped} continue
          odb::dbBPin_destroy $bpin
          set pin [odb::dbBPin_create $bterm]
          foreach box $kept {
            odb::dbBox_create $pin {*}$box
          }
          $pin setPlacementStatus FIRM
        }
      }
    }
  }
}
puts "pdn_trim.tcl: $removed TopMetal1 straps removed at partition edges and in the channel"

# ----------------------------------------------------------------------------
# Via stacks at the partitions' clock pins
# ----------------------------------------------------------------------------
# Each partition's clock pin faces the spine between the two straps of a
# TopMetal1 pair, whose via stacks reach every Metal1 rail of the spine
# with pads on Metal2 to Metal5.  The pads leave the trunk no Metal4 track
# to the pin, and global routing took it across the spine on Metal2.  The
# stacks within 8 um of a pin column inside the spine go; the rails there
# are fed by the next pairs, 45.6 um to either side.
set spine_low  [ord::microns_to_dbu $spine_y0]
set spine_high [ord::microns_to_dbu $spine_y1]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtp_partition"} continue
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  if {!$found} {
    error "pdn_trim.tcl: [$inst getName]/core_clk has no pin shape"
  }
  lappend columns $x
}
if {[llength $columns] != 4} {
  error "pdn_trim.tcl: expected four partition clock pins, found [llength $columns]"
}

set reach [ord::microns_to_dbu 8.0]
set cleared 0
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

      # Metal1 rails, TopMetal1 straps and their TopMetal2 vias stay
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        if {$bottom < 1 || $bottom > 5} continue
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level <= 1 || $level > 5} continue
      }
      odb::dbSBox_destroy $box
      incr cleared
    }
  }
}
puts "pdn_trim.tcl: $cleared supply shapes cleared at [llength $columns] partition clock pins"
if {$cleared == 0} {
  error "pdn_trim.tcl: no via stack found at the partitions' clock pins"
}
