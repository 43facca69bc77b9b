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
# Antenna repair with the placement held
# ----------------------------------------------------------------------------
# After the first antenna round of himlung_rtp_eco_4 (63 violations, 103
# diodes) the router started from 3,010 violations and stopped making
# progress at 53 on one worker; on a round on the ECO's global route
# (himlung_rtp_eco_4_trial3) it stopped at once with DRT-1231 on six pins.
# Whether those pins lie beside the new diodes was not checked.  Here every
# placed cell is locked while the diodes go in, so that only the diodes
# move, and a held cell that moves all the same stops the round.  The
# nets of each new diode and of every standard cell within one site of it
# then lose their wires, so that the router lays every pin beside a diode
# out again; their guides come from the ECO's global route, which routes
# every net.
rename repair_antennas eco_stock_repair_antennas
proc repair_antennas {args} {
  set block [ord::get_db_block]
  set held {}
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst [$inst getLocation]
    }
  }
  set status [catch {eco_stock_repair_antennas {*}$args} result]
  set moved 0
  foreach {inst location} $held {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  if {$status} {
    error $result
  }
  if {$moved} {
    error "eco_timing.tcl: $moved held cells moved during antenna repair"
  }

  set site [ord::microns_to_dbu 0.48]
  set boxes {}
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list $inst [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    if {![dict exists $before [$inst getName]]} {
      lappend diodes [lindex $boxes end]
    }
  }
  set nets {}
  foreach diode $diodes {
    lassign $diode - dx0 dx1 y0 y1
    set x0 [expr {$dx0 - $site}]
    set x1 [expr {$dx1 + $site}]
    foreach entry $boxes {
      lassign $entry inst ox0 ox1 oy0 oy1
      if {$ox1 < $x0 || $ox0 > $x1 || $oy1 <= $y0 || $oy0 >= $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  set cleared 0
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco_timing.tcl: repair_antennas $args: [llength $diodes] diodes, [expr {[llength $held] / 2}] cells held, [dict size $nets] nets at the diodes, $cleared of them lost their wires"
  return $result
}

# The ECO's nets get diodes on their global routes, with 20% of margin, so
# that fewer rounds follow the detailed route.
rename global_route eco_stock_global_route
proc global_route {args} {
  eco_stock_global_route {*}$args
  repair_antennas -diode_only -ratio_margin 20
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Pins without access point
# ----------------------------------------------------------------------------
# With design repair on and diodes on the global route, the first detailed
# route stopped within a minute with DRT-1231 (a pin without access point)
# on six pins of nets that the round had not touched and whose cells had
# not moved, with no new or moved cell within 3 um of them (the database
# before the route of the first try of himlung_rtp_eco_5).  The nets on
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
