# ============================================================================
# route_checks.tcl : trunk layers after a detailed route
# ============================================================================

# The top's clock trunk, from the core_clk port to each partition's clock
# pin, carries the clock_trunk rule (twice the default width and spacing,
# flow/himlung_rtp/cts/balance.tcl) and is routed on Metal4 to TopMetal1
# (set_routing_layers -clock).  The global route gives its nets guides on
# those layers only, apart from the pin access boxes, but the detailed
# router may leave a guide where it meets a conflict: on the second ECO
# round of himlung_rtp_eco2_7 it laid clk_spine 42.72 um and 31.20 um on
# Metal3, in the channel under partition 1, while the base and the first
# round of the same layout kept it on Metal4 and Metal5.
#
# trunk_low_runs returns, for each net on the clock_trunk rule, the
# straight runs longer than 20 um below Metal4 (the same bounds as the
# project's clock tree check, tests/sta/trunk_routes.tcl).
# hold_trunk_layers ROUTE_ARGS takes the wires off the nets with such runs
# and routes them again (from the second try with the nets in their way
# held back until the trunk is routed), at most three times, and returns
# the number of routes it ran; a run that is still there stops the session.  A level without the rule
# (the partition) has no trunk net and nothing to do.

namespace eval route_checks {
  variable run_length_um 20.0
  variable lowest_name   Metal4
  variable rule_name     clock_trunk
}

proc route_checks::trunk_nets {} {
  variable rule_name
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $rule_name && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# dict: net name -> list of "LENGTH um on LAYER at (X, Y)"
proc route_checks::trunk_low_runs {} {
  variable run_length_um
  variable lowest_name
  set tech   [[ord::get_db] getTech]
  set lowest [[$tech findLayer $lowest_name] getRoutingLevel]
  set limit  [ord::microns_to_dbu $run_length_um]
  set found  [dict create]
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set piece  [odb::dbWirePathShape]
  foreach net [trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict lappend found [$net getName] "not routed"
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set from [$path cget -point]
      set x0 [$from x]
      set y0 [$from y]
      while {[$paths getNextShape $piece]} {
        set to [$piece cget -point]
        set x1 [$to x]
        set y1 [$to y]
        set layer [$piece cget -layer]
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"
            && [$layer getRoutingLevel] < $lowest && $length > $limit} {
          dict lappend found [$net getName] [format "%.2f um on %s from (%.2f, %.2f)" \
            [ord::dbu_to_microns $length] [$layer getName] \
            [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
        }
        set x0 $x1
        set y0 $y1
      }
    }
  }
  return $found
}

# The trunk's global route guides, saved ahead of a global route and put
# back after it: a global route of the whole design gives every net new
# guides, and the detailed router then lays again the parts of a net that
# lie outside them.  After the clock stage's global route on
# himlung_rtp_eco2_7 the router laid clk_spine again with runs of 48 to
# 190 um on Metal3, and in the second ECO round of that layout the new
# guides took the spine up on Metal4 inside the channel, where the router
# found no way onto Metal5 and ran 43.68 um on Metal3 on every try, with
# or without the nets in its way.  The guides under which the trunk was
# last routed on its layers are kept instead.
proc route_checks::save_trunk_guides {} {
  return [save_guides [trunk_nets]]
}

# guides of the given nets, as restore_guides takes them
proc route_checks::save_guides {nets} {
  set saved [dict create]
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] \
        [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set saved [$net getName] $guides
  }
  return $saved
}

proc route_checks::restore_trunk_guides {saved} {
  set count [restore_guides $saved]
  puts "route_checks.tcl: [dict size $saved] trunk nets keep their earlier guides ($count)"
}

proc route_checks::restore_guides {saved} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set count 0
  dict for {name guides} $saved {
    if {![llength $guides]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_checks.tcl: net $name, whose guides were saved, is gone"
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer_name via_name x0 y0 x1 y1 congested term jumper
      set layer [$tech findLayer $layer_name]
      set via [expr {$via_name eq "" ? "NULL" : [$tech findLayer $via_name]}]
      set new [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $new setIsConnectedToTerm $term
      $new setIsJumper $jumper
      incr count
    }
  }
  return $count
}

# nets other than the trunk with wires on an upper layer inside one of the
# given trunk nets' global route guides on that layer
proc route_checks::blockers {trunk_names} {
  variable lowest_name
  set block  [ord::get_db_block]
  set tech   [[ord::get_db] getTech]
  set lowest [[$tech findLayer $lowest_name] getRoutingLevel]
  set boxes  [dict create]
  foreach name $trunk_names {
    foreach guide [[$block findNet $name] getGuides] {
      set layer [$guide getLayer]
      if {[$layer getRoutingLevel] < $lowest} continue
      set box [$guide getBox]
      dict lappend boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set trunk [lmap net [trunk_nets] {$net getName}]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[lsearch -exact $trunk [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      set from [$path cget -point]
      set x0 [$from x]
      set y0 [$from y]
      while {[$paths getNextShape $piece]} {
        set to [$piece cget -point]
        set x1 [$to x]
        set y1 [$to y]
        set layer [$piece cget -layer]
        if {$layer ne "NULL" && [dict exists $boxes [$layer getName]]} {
          set lx [expr {min($x0, $x1)}]
          set hx [expr {max($x0, $x1)}]
          set ly [expr {min($y0, $y1)}]
          set hy [expr {max($y0, $y1)}]
          foreach box [dict get $boxes [$layer getName]] {
            lassign $box bx0 by0 bx1 by1
            if {$hx >= $bx0 && $lx <= $bx1 && $hy >= $by0 && $ly <= $by1} {
              set hit 1
              break
            }
          }
        }
        if {$hit} break
        set x0 $x1
        set y0 $y1
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# The trunk nets with low runs lose their wires and are routed again.  If
# a run is left, the nets whose wires lie on the upper layers inside the
# trunk's guides lose theirs too, the trunk is routed first with those
# nets held out of the router (marked special while they have no wire,
# so that the router passes them over), and they are routed afterwards.
proc route_checks::hold_trunk_layers {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set low [trunk_low_runs]
    if {![dict size $low]} {
      puts "route_checks.tcl: [llength [trunk_nets]] trunk nets, none with a run over 20 um below Metal4"
      return [expr {$attempt - 1}]
    }
    dict for {name runs} $low {
      puts "route_checks.tcl: trunk net $name: [join $runs {; }]"
    }
    if {$attempt > 3} {
      error "route_checks.tcl: the trunk still runs below Metal4 after three routes"
    }
    set held {}
    if {$attempt > 1} {
      set held [blockers [dict keys $low]]
    }
    foreach net [concat [lmap name [dict keys $low] {$block findNet $name}] $held] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    if {[llength $held]} {
      puts "route_checks.tcl: route $attempt: [dict size $low] trunk nets first, [llength $held] nets on their upper layers held out: [join [lmap net $held {$net getName}] {, }]"
      foreach net $held {
        $net setSpecial
      }
      set status [catch {detailed_route {*}$route_args} result]
      foreach net $held {
        $net clearSpecial
      }
      if {$status} {
        error $result
      }
      puts "route_checks.tcl: route $attempt: the held nets"
    } else {
      puts "route_checks.tcl: route $attempt of [dict size $low] trunk nets, every other net kept"
    }
    detailed_route {*}$route_args
  }
}
