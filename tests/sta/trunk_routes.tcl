# ============================================================================
# trunk_routes.tcl : routed layers and widths of the clock trunk
# ============================================================================

set results [open $::env(TRUNK_RESULTS) w]

proc result {args} {
  puts $::results [join $args \t]
  flush $::results
}

proc microns {dbu} {
  format %.2f [ord::dbu_to_microns $dbu]
}

read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Wires longer than this count as trunk runs, the rest as pin access.
set run_length  [ord::microns_to_dbu 20.0]
set lowest_name Metal4
set lowest      [[$tech findLayer $lowest_name] getRoutingLevel]

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------
# From each partition's clock pin back through the trunk buffers to the
# core_clk port, as the rule was set before global routing.
set trunk {}
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtp_partition"} continue
  incr partitions
  set net [[$inst findITerm core_clk] getNet]
  while {1} {
    if {$net eq "NULL"} {
      result miss - "[$inst getName]/core_clk does not reach the core_clk port"
      break
    }
    if {[lsearch -exact $trunk $net] >= 0} break
    lappend trunk $net
    if {[llength [$net getBTerms]]} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] core_clk] < 0} {
        result miss [$net getName] "ends at a port other than core_clk"
      }
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
    }
    set net $next
  }
}
result partitions $partitions
if {$partitions == 0} {
  result miss - "no rtp_partition instance"
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
set rules {}
foreach net $trunk {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    result rule [$net getName] none
    result miss [$net getName] "no non-default rule"
    continue
  }
  result rule [$net getName] [$rule getName]
  if {[lsearch -exact $rules $rule] < 0} {
    lappend rules $rule
  }
}

foreach rule $rules {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      set width   -
      set spacing -
    } else {
      set width   [microns [$layer_rule getWidth]]
      set spacing [microns [$layer_rule getSpacing]]
    }
    result rule_layer [$rule getName] [$layer getName] $width $spacing \
      [microns [$layer getWidth]] [microns [$layer getSpacing]]
  }
}

# ----------------------------------------------------------------------------
# Routed segments
# ----------------------------------------------------------------------------
# The drawn width is read across the segment's direction, so the end
# extensions of a short piece are not taken for its width.
set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set piece  [odb::dbWirePathShape]
foreach net $trunk {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    result miss $name "not routed"
    continue
  }
  set lengths {}
  set widths  {}
  set misses  0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set from [$path cget -point]
    set x0 [$from x]
    set y0 [$from y]
    while {[$paths getNextShape $piece]} {
      set to [$piece cget -point]
      set x1 [$to x]
      set y1 [$to y]
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        set layer  [$piece cget -layer]
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$x1 != $x0} {
          set width [$shape getDY]
        } elseif {$y1 != $y0} {
          set width [$shape getDX]
        } else {
          set width [expr {min([$shape getDX], [$shape getDY])}]
        }
        set layer_name [$layer getName]
        dict incr lengths $layer_name $length
        dict incr widths "$layer_name [microns $width]" $length

        if {$length > $run_length} {
          set problems {}
          if {[$layer getRoutingLevel] < $lowest} {
            lappend problems "below $lowest_name"
          }
          if {$width < 2 * [$layer getWidth]} {
            lappend problems "width [microns $width] under [microns [expr {2 * [$layer getWidth]}]]"
          }
          if {[llength $problems]} {
            incr misses
            if {$misses <= 5} {
              result miss $name "[microns $length] um on $layer_name from ([microns $x0], [microns $y0])\
                to ([microns $x1], [microns $y1]): [join $problems {, }]"
            }
          }
        }
      }
      set x0 $x1
      set y0 $y1
    }
  }
  if {$misses > 5} {
    result miss $name "[expr {$misses - 5}] more runs like these"
  }
  if {[dict size $lengths] == 0} {
    result miss $name "no routed segment"
  }

  foreach layer [$tech getLayers] {
    set layer_name [$layer getName]
    if {![dict exists $lengths $layer_name]} continue
    set spread {}
    dict for {key length} $widths {
      lassign $key on width
      if {$on eq $layer_name} {
        lappend spread "$width:[microns $length]"
      }
    }
    result route $name $layer_name [microns [dict get $lengths $layer_name]] [join [lsort $spread] " "]
  }
}

result end
close $results
