# ============================================================================
# pin_util.tcl : pin rows along one die edge
# ============================================================================

# ordered pin names of some ports, bus bits from bit 0 up
proc port_pins {block ports} {
  set names {}
  foreach port $ports {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} {
        lappend bits [list 0 $name]
      } elseif {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index] && $base eq $port} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "pin_util.tcl: no port $port"
    }
    lappend names {*}[lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  }
  return $names
}

# One row of pins centred on a point of an edge, west to east or south to
# north, each pin centred on a track of its layer.  Groups are split by a
# gap of four pitches.
proc place_pin_row {block side centre pitch layer groups} {
  set die [$block getDieArea]
  set rows {}
  foreach group $groups {
    lappend rows [port_pins $block $group]
  }
  set count [llength [concat {*}$rows]]
  set length [expr {($count - 1 + 3 * ([llength $rows] - 1)) * $pitch}]
  set position [expr {$centre - $length / 2.0}]

  foreach names $rows {
    foreach name $names {
      set on_track [expr {round($position / $pitch) * $pitch}]
      switch $side {
        south {set location [list $on_track [ord::dbu_to_microns [$die yMin]]]}
        north {set location [list $on_track [ord::dbu_to_microns [$die yMax]]]}
        west  {set location [list [ord::dbu_to_microns [$die xMin]] $on_track]}
        east  {set location [list [ord::dbu_to_microns [$die xMax]] $on_track]}
      }
      if {$side in {south north}} {
        set size {0.20 1.00}
      } else {
        set size {1.00 0.20}
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary
      set position [expr {$position + $pitch}]
    }
    set position [expr {$position + 3 * $pitch}]
  }
  puts [format "pin_util.tcl: %d pins on the %s edge over %.1f um" $count $side $length]
  return $count
}
