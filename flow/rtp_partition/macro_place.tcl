# ============================================================================
# macro_place.tcl : partition SRAMs against the far edge
# ============================================================================

# The three SRAMs stand in one row against the north edge of the core: the
# histogram banks flush with the west and east edges and the track store
# between them.  All keep R0, so their pins (bottom edge, Metal2) face the
# logic to the south.  With the track store below the banks, their nets
# crossed it in the gaps of its Metal4 supply pins, and detailed routing
# did not converge there.

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set site_width 0.48
set row_height 3.78

set banks {}
set stores {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_2P_256x16_c2_bm_bist"} {
    lappend banks [list [$inst getName] $inst]
  } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    lappend stores $inst
  }
}
if {[llength $banks] != 2 || [llength $stores] != 1} {
  error "macro_place.tcl: expected two histogram banks and one track store, found [llength $banks] and [llength $stores]"
}
set banks [lmap bank [lsort -index 0 $banks] {lindex $bank 1}]
set store [lindex $stores 0]

# lower-left corner on the site and row grid of the core
proc place_fixed {inst x y} {
  set x [expr {$::macro_core_x0 + floor(($x - $::macro_core_x0) / 0.48) * 0.48}]
  set y [expr {$::macro_core_y0 + floor(($y - $::macro_core_y0) / 3.78) * 3.78}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro_place.tcl: %-40s R0 at (%.2f, %.2f)" [$inst getName] $x $y]
}
set ::macro_core_x0 $core_x0
set ::macro_core_y0 $core_y0

# histogram banks at the corners, track store in the middle
set bank_width   [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height  [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set store_width  [ord::dbu_to_microns [[$store getMaster] getWidth]]
set store_height [ord::dbu_to_microns [[$store getMaster] getHeight]]
if {2 * $bank_width + $store_width + 80.0 > $core_x1 - $core_x0} {
  error "macro_place.tcl: the core is too narrow for the SRAM row"
}
place_fixed [lindex $banks 0] $core_x0 [expr {$core_y1 - $bank_height}]
place_fixed [lindex $banks 1] [expr {$core_x1 - $bank_width}] [expr {$core_y1 - $bank_height}]
place_fixed $store [expr {($core_x0 + $core_x1 - $store_width) / 2.0}] [expr {$core_y1 - $store_height}]
