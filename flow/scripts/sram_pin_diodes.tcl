# ============================================================================
# sram_pin_diodes.tcl : a diode beside each SRAM input, before detailed routing
# ============================================================================

# check_antennas does not count the metal inside an SRAM up to its gates,
# which the SRAM's LEF states for each input (up to 41% of the rule's
# ratio of 200: ANTENNAMAXAREACAR 82.4 on B_ADDR[7] of the 2-port SRAMs),
# so a net that reaches an SRAM address pin can break the rule in the GDS
# while check_antennas and repair_antennas pass it.  The
# strict antenna check (make strict-antenna) reads the GDS with that metal.
# One sg13g2_antennanp is therefore placed on each SRAM input's net, just
# outside the SRAM's halo beside the pin, across the SRAM edge nearest to
# the pin (the bottom edge of the partition's SRAMs, the east edge of the
# top's, which are turned by 90 degrees), for every net of signal type:
# clock nets (the SRAM clock and BIST clock pins) keep their tree leaves as
# they are.  Sign-off does not count a diode as a load toward the fanout
# limit.
#
# sram_pin_diodes BLOCK DIODE_MASTER OFFSET_DBU: adds the diodes as PLACED
# instances named sram_diode_N and returns their number; the caller then
# legalises (detailed_placement) and routes the changed nets incrementally.
proc sram_pin_diodes {block master offset} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      # edges in the order bottom, top, west, east; the first nearest wins
      set edges [list \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]] \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y]]
      set best [lindex $edges 0]
      foreach edge [lrange $edges 1 end] {
        if {[lindex $edge 0] < [lindex $best 0]} {
          set best $edge
        }
      }
      set diode [odb::dbInst_create $block $master sram_diode_[incr count]]
      $diode setLocation [lindex $best 1] [lindex $best 2]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
  return $count
}
