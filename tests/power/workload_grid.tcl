# ============================================================================
# workload_grid.tcl : static IR drop and currents of one supply net
# ============================================================================

set level  $::env(LEVEL)
set folder $::env(FOLDER)
set scale  $::env(SCALE)
set target $::env(NET)
set volts  1.2

read_db $::env(ODB)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set corner [sta::cmd_scene]

source $::env(RESISTANCES)
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {![info exists resistance([$layer getName])]} {
    error "the technology LEF gives no resistance for [$layer getName]"
  }
  $layer setResistance $resistance([$layer getName])
}

# ----------------------------------------------------------------------------
# Instance power from the level's power run
# ----------------------------------------------------------------------------
set table [open $folder/grid_power.tsv]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name watts
  set power($name) $watts
}
close $table

set placed 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![info exists power($name)]} continue
  psm::set_inst_power $inst $corner [expr {$scale * $power($name)}]
  incr placed
}
if {$placed != [array size power]} {
  error "[array size power] instances have power, $placed of them were found in the layout"
}

foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER   { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
    GROUND  { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

set net [$block findNet $target]
if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
  error "$target is not a supply net of the layout"
}

# ----------------------------------------------------------------------------
# Via metal
# ----------------------------------------------------------------------------
# The solver also puts resistors inside the metal of via stacks, which the
# current density check finds on no wire, so the metal of every via is
# written out as wire.
set vias {}
set metal [open $folder/$target.via_metal.tsv w]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    lassign [$box getViaXY] x y
    set layers {}
    foreach part [$via getBoxes] {
      set layer [$part getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lappend layers [$layer getName]
      puts $metal [join [list wire [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] "via [$via getName]"] \t]
    }
    lappend vias [list $layers $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $metal

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The partition is fed over its own supply pins, the TopMetal1 straps, as
# in its sign-off.  The solver feeds a net over every shape of its pins, so
# at the top the pins become plain strap and one new pin holds the sign-off
# configuration's taps.  Each tap is a 6 um square on its strap, stretched
# along the strap to the nearest via, because the solver takes as sources
# only the grid nodes inside a pin, and a tap between two vias holds none.
# Each net is solved in a session of its own.
proc nearest_via {layer strap x y} {
  set best {}
  foreach via $::vias {
    lassign $via layers via_x via_y
    if {$layer ni $layers} continue
    if {$via_x < [$strap xMin] || $via_x > [$strap xMax] || $via_y < [$strap yMin] || $via_y > [$strap yMax]} continue
    set distance [expr {hypot($via_x - $x, $via_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [concat $distance [lrange $via 3 6]]
    }
  }
  return $best
}

if {$level eq "top"} {
  source $::env(SOURCES)
  if {![info exists sources($target)]} {
    error "no feed points for $target in the sign-off configuration"
  }
  set half [expr {3 * [$block getDbUnitsPerMicron]}]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set term [lindex [$net getBTerms] 0]
  if {$term eq ""} {
    set term [odb::dbBTerm_create $net ${target}_feed]
  }
  set pin [odb::dbBPin_create $term]
  foreach point $sources($target) {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "feed point layer $layer_name is not in the technology"
    }
    set x [expr {round($x * [$block getDbUnitsPerMicron])}]
    set y [expr {round($y * [$block getDbUnitsPerMicron])}]
    set strap ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer
            && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]
            && ($strap eq "" || [$box getDX] * [$box getDY] > [$strap getDX] * [$strap getDY])} {
          set strap $box
        }
      }
    }
    if {$strap eq ""} {
      error "feed point $point is on no $target shape"
    }
    set via [nearest_via $layer_name $strap $x $y]
    if {$via eq ""} {
      error "feed point $point: no via on its strap"
    }
    lassign $via distance via_x0 via_y0 via_x1 via_y1
    set x0 [expr {max([$strap xMin], min($x - $half, $via_x0))}]
    set y0 [expr {max([$strap yMin], min($y - $half, $via_y0))}]
    set x1 [expr {min([$strap xMax], max($x + $half, $via_x1))}]
    set y1 [expr {min([$strap yMax], max($y + $half, $via_y1))}]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    puts "FEED $target $layer_name $x0 $y0 $x1 $y1"
  }
  $pin setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Static IR drop and currents
# ----------------------------------------------------------------------------
analyze_power_grid -net $target -voltage_file $folder/$target.voltage.csv \
  -enable_em -em_outfile $folder/$target.current.csv
puts "GRID $target [expr {[$net getSigType] eq "POWER" ? $volts : 0}]"
puts "WORKLOAD_GRID DONE"
