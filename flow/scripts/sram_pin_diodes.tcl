# ============================================================================
# sram_pin_diodes.tcl : a diode beside each SRAM input, before detailed routing
# ============================================================================

# The antenna figures that check_antennas reads for an SRAM input do not
# count the metal inside the SRAM up to its gates (up to about 41% of the
# rule's ratio), so a net that reaches an SRAM address pin can break the
# rule in the GDS while check_antennas and repair_antennas pass it.  The
# strict antenna check (make strict-antenna) reads the GDS with that metal.
# One sg13g2_antennanp is therefore placed on each SRAM input's net, just
# outside the SRAM's halo below (or above) the pin, for every net of signal
# type: clock nets (the SRAM clock and BIST clock pins) keep their tree
# leaves as they are.  Sign-off does not count a diode as a load toward
# the fanout limit.
#
# sram_pin_diodes BLOCK DIODE_MASTER OFFSET_DBU: adds the diodes as PLACED
# instances named sram_diode_N and returns their number; the caller then
# legalises (detailed_placement) and routes the changed nets incrementally.
proc sram_pin_diodes {block master offset} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] < $middle} {
        set y [expr {[$box yMin] - $offset}]
      } else {
        set y [expr {[$box yMax] + $offset}]
      }
      set diode [odb::dbInst_create $block $master sram_diode_[incr count]]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
  return $count
}
