# ============================================================================
# power_taps.tcl : supply feed points on the north and south edges
# ============================================================================

# Prints the [power] sources of the top's sign-off configuration: five taps
# on each rail's outermost TopMetal2 strap at the north and at the south
# edge, spread evenly over the die width.
read_db $::env(TAPS_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]

foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} continue
      if {[$shape xMax] - [$shape xMin] < $width / 2} continue
      lappend straps [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]]
    }
  }
  if {[llength $straps] < 2} {
    error "power_taps.tcl: $net_name has no TopMetal2 straps across the die"
  }
  set straps [lsort -integer -index 0 $straps]
  set points {}
  foreach strap [list [lindex $straps 0] [lindex $straps end]] {
    lassign $strap y0 y1 x0 x1
    set y [expr {($y0 + $y1) / 2}]
    for {set k 0} {$k < 5} {incr k} {
      set x [expr {$x0 + (2 * $k + 1) * ($x1 - $x0) / 10}]
      lappend points [format {["TopMetal2", %.2f, %.2f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
