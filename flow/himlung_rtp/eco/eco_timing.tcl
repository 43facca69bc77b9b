# ============================================================================
# eco_timing.tcl : last endpoints of the routed top
# ============================================================================

# One round on sign-off's extraction of the routed base, for the few
# endpoints that the placement estimate read better than extraction.  Hold
# first, then setup by resizing only, with unchanged cells locked.  Only
# the touched nets and the trunk are routed again.  The repair uses the
# stages' repeater set, and macro inputs short of hold get their own delay
# cell (edits.tcl).
#
# Design repair is on: without it, sign-off of the repaired layout found 6
# pins over the slew limit on three result words into the merger and one
# output over the capacitance limit (himlung_rtp_signoff_9_trial).  On the
# routed top it also counts the antenna diodes toward the fanout limit,
# which sign-off does not, and buffers those nets as well.
set ::eco_edits             $::env(LEVEL_DIR)/eco/edits.tcl
set ::eco_setup_margin      0.2
set ::eco_hold_margin       0.06
set ::eco_repair_design     1
set ::eco_sizing_only       1
set ::eco_repair_hold       1
set ::eco_reroute_rule_nets 1
set ::eco_clock_layers      Metal4-TopMetal1

# ----------------------------------------------------------------------------
# Antenna diodes without the legalizer
# ----------------------------------------------------------------------------
# After the first antenna round of himlung_rtp_eco_4 (63 violations, 103
# diodes from repair_antennas) the router started from 3,010 violations
# and stopped making progress at 53 on one worker.  Diodes from
# repair_antennas on the ECO's global route, with every placed cell
# locked so that only the diodes moved, made the router stop with
# DRT-1231 (a pin without access point) on pins of untouched nets, with
# design repair on (himlung_rtp_eco_5_try2) and off
# (exp_eco5_no_design_repair) alike; with no diodes on the global route
# it had not (himlung_rtp_eco_4_trial).  repair_antennas legalizes its
# diodes with the detailed placer.
#
# Here the ECO's antenna rounds, after its detailed route, put one
# sg13g2_antennanp beside each gate pin that check_antennas reports (SRAM
# inputs among them), on the nearest free sites of the pin's row or of the
# four rows on either side, without the legalizer and without moving any
# cell.  One diode's diffusion area (2.0154 um2) raises the technology
# LEF's cumulative ratio limit on every metal from 200 to over 40,000.  The incremental global route gives the
# changed nets their guides, and only those nets lose their wires.
proc eco_free_site {rows boxes x_want y_want width height} {
  set reach [expr {80 * [lindex $rows 0 3] + $width}]
  set near {}
  foreach box $boxes {
    lassign $box bx0 bx1 by0 by1
    if {$bx1 < $x_want - $reach || $bx0 > $x_want + $reach
        || $by1 < $y_want - 5 * $height || $by0 > $y_want + 6 * $height} continue
    lappend near $box
  }
  set best {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 site orient
    set dy [expr {abs($row_y - $y_want)}]
    if {$dy > 4 * $height} continue
    set k [expr {int(round(($x_want - $row_x0) / double($site)))}]
    for {set step 0} {$step < 80} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set x [expr {$row_x0 + ($k + $sign * $step) * $site}]
        if {$x < $row_x0 || $x + $width > $row_x1} continue
        set free 1
        foreach box $near {
          lassign $box bx0 bx1 by0 by1
          if {$bx1 > $x && $bx0 < $x + $width && $by1 > $row_y && $by0 < $row_y + $height} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set found 1
        set cost [expr {abs($x - $x_want) + $dy}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $x $row_y $orient]
        }
      }
      if {$found} break
    }
  }
  return $best
}

proc repair_antennas {args} {
  set block [ord::get_db_block]
  set report [file join $::env(REPORTS_DIR) eco_antenna_round.log]
  check_antennas -report_file $report
  set pins {}
  set stream [open $report]
  set pin ""
  set net ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        error "eco_timing.tcl: $report names a violation outside a pin: $line"
      }
      dict set pins $pin $net
    }
  }
  close $stream
  if {![dict size $pins]} {
    error "eco_timing.tcl: check_antennas found violations, and $report names no pin"
  }

  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
  }
  set halo [ord::microns_to_dbu 2]
  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}] \
                        [expr {[$box yMin] - $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }

  global_route -start_incremental
  set nets {}
  set count 0
  foreach pin_name [dict keys $pins] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_timing.tcl: the antenna report names $pin_name, whose cell is not in the design"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_timing.tcl: the antenna report names $pin_name, which is not a connected pin"
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "eco_timing.tcl: $pin_name has no pin shape"
    }
    set near [eco_free_site $rows $boxes $pin_x [expr {$pin_y - $height / 2}] $width $height]
    if {![llength $near]} {
      error "eco_timing.tcl: no free site within 80 sites of $pin_name"
    }
    lassign $near - x y orient
    while {[$block findInst eco_antenna_$count] ne "NULL"} {
      incr count
    }
    set diode [odb::dbInst_create $block $master eco_antenna_$count]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend boxes [list $x [expr {$x + $width}] $y [expr {$y + $height}]]
    dict set nets [$net getName] $net
  }
  global_connect
  set cleared 0
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  global_route -end_incremental
  check_placement -verbose
  puts "eco_timing.tcl: antenna round: [dict size $pins] gates over the ratio on [dict size $nets] nets, one diode beside each, $cleared nets lost their wires"
}

# ----------------------------------------------------------------------------
# Pins without access point
# ----------------------------------------------------------------------------
# With design repair on and diodes on the global route, the first detailed
# route stopped within a minute with DRT-1231 (a pin without access point)
# on six pins of nets that the round had not touched and whose cells had
# not moved, with no new or moved cell within 3 um of them (the database
# of himlung_rtp_eco_5_try2 before its route).  The nets on
# every pin of such cells lose their wires and the route runs again, at
# most ten times; the router's own messages are read back for the pin
# names.  On that database the first three tries each named other pins
# (six, then one, then one).
rename detailed_route eco_stock_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set status [catch {eco_stock_detailed_route {*}$args} result]
    set messages [utl::teeStringEnd]
    if {!$status} {
      return $result
    }
    set nets {}
    foreach {- pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages] {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco_timing.tcl: DRT-1231 names $pin_name, whose cell is not in the design"
      }
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_timing.tcl: DRT-1231 names $pin_name, which is not a connected pin"
      }
      foreach cell_iterm [$inst getITerms] {
        set net [$cell_iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    if {![dict size $nets] || $attempt >= 10} {
      error $result
    }
    set cleared 0
    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "eco_timing.tcl: detailed_route try $attempt stopped with DRT-1231; the nets of the cells named, [join [dict keys $nets] {, }], $cleared of which had wires, lose them and the route runs again"
    if {!$cleared} {
      error $result
    }
  }
}

source $::env(HOOK_DIR)/eco_touched.tcl
