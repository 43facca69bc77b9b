# ============================================================================
# pdn_trim.tcl : no top TopMetal1 strap inside a partition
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

set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set straps {}
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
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
puts "pdn_trim.tcl: $removed TopMetal1 straps removed at partition edges"
