# ============================================================================
# tapcell.tcl : rows cut around macros with their keep-out
# ============================================================================

# The kit needs no well taps.  Rows end a halo away from every macro, which
# keeps standard cells off the macro edges and their pins.  A hard blockage
# over the same area keeps the global placer out of it as well, since it
# would otherwise fill the halo and leave the legalizer to empty it.
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)

set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO_UM)]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
