# ============================================================================
# clock_routes.tcl : clock pin slew at the typical corner on a routed layout
# ============================================================================

# Sign-off holds every clock pin to 150 ps of slew at the typical corner
# (its clocks check).  Clock tree synthesis holds the tree to its own limit
# on placement estimates at the slow corner, and every later step that
# lays out a clock net again (antenna repair after detailed routing, the
# ECO rounds' diodes and routes) can move a pin's slew: on
# himlung_rtp_eco2_7 a register 770 um from the rest of its leaf read
# 170.5 ps after the first ECO round had put a diode at its clock pin and
# routed the net again.
#
# This stage runs on each routed database before its final report: the
# base of each level (after detailed routing) and each ECO round.  In a
# session with the typical corner alone, it extracts the layout with the
# flow's extraction rules (which sign-off reads for that corner), measures
# every register, latch, clock gate and macro clock pin, and gives the
# pins over the target a clock buffer: halfway along the wire when they
# lie far from their driver, else at their centre, or beside a driver that
# is not a large buffer.  Only the new buffers move (every other cell is
# locked while legalizing), only the nets that changed are routed again,
# with the trunk, and then the layout is extracted and measured again, for
# at most three rounds.  A net that the extraction finds open (partial
# parasitics) and a trunk run below Metal4 are routed again in the same
# way.  A pin still over the target, an open or a low trunk run after the
# last round stops the stage.  The nets that keep their wires keep their
# guides through the global route, the trunk keeps its earlier ones, and
# its layers are held after each route (flow/scripts/route_checks.tcl).
#
# The measurement runs in a session of its own, on a copy of the database:
# extraction re-encodes the wires that it reads, and the detailed router
# then stopped on them (DRT-1010, non-orthogonal wires on untouched nets).
#
# The database is written back only when something was repaired.
#
# Environment: CLOCK_ROUTES_ODB (the routed database, its .sdc beside it),
# CLOCK_ROUTES_TARGET_PS, CLOCK_ROUTES_CLOCK_LAYERS (optional, the clock
# layers of the level's global route), and the flow's FILL_CELLS,
# FASTROUTE_TCL, DETAIL_PLACEMENT_ARGS and RCX_RULES.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HOOK_DIR)/route_checks.tcl

set clock_routes_script [file normalize [info script]]
set odb_file [file normalize $::env(CLOCK_ROUTES_ODB)]
set sdc_file "[file rootname $odb_file].sdc"
if {[env_var_exists_and_non_empty CLOCK_ROUTES_SDC]} {
  set sdc_file $::env(CLOCK_ROUTES_SDC)
}
if {![file exists $odb_file] || ![file exists $sdc_file]} {
  error "clock_routes.tcl: $odb_file or $sdc_file is missing"
}
if {$::env(CORNERS) ne "typ"} {
  error "clock_routes.tcl: the session must load the typical corner alone, not '$::env(CORNERS)'"
}
set target [expr {$::env(CLOCK_ROUTES_TARGET_PS) / 1000.0}]
set report_file [file join $::env(REPORTS_DIR) "[file tail [file dirname $odb_file]]_clock_routes.rpt"]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
read_sdc $sdc_file
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
# register, latch and macro clock pins, and the clock pins of clock gates
proc clock_routes_sinks {} {
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {[llength $pin] != 1} {
      error "clock_routes.tcl: no timing pin for [$inst getName]/CLK"
    }
    lappend pins $pin
  }
  return $pins
}

# In the measuring session: extract, and write one line for each sink over
# the target (slew in ns, instance and pin as the database names them) and
# a last line with the number of sinks and the worst.
if {[env_var_exists_and_non_empty CLOCK_ROUTES_MEASURE]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file "[file rootname $::env(CLOCK_ROUTES_MEASURE)].spef"
  write_spef $spef_file
  read_spef $spef_file
  set stream [open $::env(CLOCK_ROUTES_MEASURE) w]
  set worst {0 -}
  set sinks [clock_routes_sinks]
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock_routes.tcl: no slew at [get_full_name $pin]"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
    if {$slew > $target} {
      puts $stream "over\t$slew\t$name"
    }
  }
  # nets with partial parasitics: the extraction found a wire that does not
  # reach every pin (an open).  The report names each driver with one
  # leading space and its unannotated loads with two.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set in_partial 0
  set partial_count -1
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial_count]} {
      set in_partial 1
      continue
    }
    if {!$in_partial || ![regexp {^ (\S+)$} $line -> driver]} continue
    if {[string first / $driver] >= 0} {
      set pin [get_pins -quiet $driver]
      if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $driver]]
      }
      if {[llength $pin] != 1} {
        error "clock_routes.tcl: the annotation report names driver $driver, which is not a pin"
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    } else {
      set bterm [[ord::get_db_block] findBTerm $driver]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net eq "NULL"} {
      error "clock_routes.tcl: the annotation report names driver $driver, whose net is not found"
    }
    puts $stream "partial\t[$net getName]"
  }
  if {$partial_count < 0} {
    error "clock_routes.tcl: report_parasitic_annotation gave no count of partially annotated drivers"
  }
  puts $stream "sinks\t[llength $sinks]\t[lindex $worst 0]\t[lindex $worst 1]\t$partial_count"
  close $stream
  exit
}

# In the main session: the database as it stands goes to a measuring
# session; returns {slew iterm sta_pin} for each sink over the target.
set measure_odb [file join $::env(OBJECTS_DIR) clock_routes_measure.odb]
set measure_tsv [file join $::env(OBJECTS_DIR) clock_routes_measure.tsv]
proc clock_routes_measure {round} {
  file delete -force $::measure_tsv
  write_db $::measure_odb
  set status [catch {exec env CLOCK_ROUTES_MEASURE=$::measure_tsv CLOCK_ROUTES_ODB=$::measure_odb \
    CLOCK_ROUTES_SDC=$::sdc_file \
    [info nameofexecutable] -exit -no_init -no_splash -threads 1 $::clock_routes_script \
    >& [file rootname $::measure_tsv]_$round.log} result]
  if {$status || ![file exists $::measure_tsv]} {
    error "clock_routes.tcl: the measuring session of round $round failed ($result); see [file rootname $::measure_tsv]_$round.log"
  }
  set over {}
  set summary {}
  set ::partial_nets {}
  set stream [open $::measure_tsv]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      over {
        lassign $fields - slew name
        set slash [string last / $name]
        set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          error "clock_routes.tcl: the measurement names $name, whose cell is not in the design"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set pin [get_pins -quiet $name]
        if {$iterm eq "NULL" || [llength $pin] != 1} {
          error "clock_routes.tcl: the measurement names $name, which is not a pin"
        }
        lappend over [list $slew $name $pin]
      }
      partial {
        set net [[ord::get_db_block] findNet [lindex $fields 1]]
        if {$net eq "NULL"} {
          error "clock_routes.tcl: the measurement names net [lindex $fields 1], which is not in the design"
        }
        lappend ::partial_nets $net
      }
      sinks {
        set summary [lrange $fields 1 end]
      }
      default {
        error "clock_routes.tcl: unread line in $::measure_tsv: $line"
      }
    }
  }
  close $stream
  if {![llength $summary]} {
    error "clock_routes.tcl: $::measure_tsv has no summary line"
  }
  lassign $summary count worst worst_name partial_count
  if {$partial_count != [llength $::partial_nets]} {
    error "clock_routes.tcl: $partial_count partially annotated drivers counted, [llength $::partial_nets] nets named"
  }
  set over [lsort -real -decreasing -index 0 $over]
  set line [format "round %d: %d clock pins, worst %.1f ps at %s, %d over %.0f ps; %d nets with an open: %s" $round \
    $count [expr {$worst * 1000}] $worst_name [llength $over] [expr {$::target * 1000}] \
    [llength $::partial_nets] [join [lmap net $::partial_nets {$net getName}] {, }]]
  puts "clock_routes.tcl: $line"
  puts $::report $line
  foreach item $over {
    puts $::report [format "  %.1f ps  %s" [expr {[lindex $item 0] * 1000}] [lindex $item 1]]
  }
  flush $::report
  return $over
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
proc clock_routes_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# groups of pins within span DBU of the group's first pin
proc clock_routes_groups {iterms span} {
  set groups {}
  foreach iterm $iterms {
    lassign [clock_routes_location $iterm] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= $span} {
        lset groups $i [list $gx $gy [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  return [lmap group $groups {lindex $group 2}]
}

set added 0
proc clock_routes_repair {over} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 300]
  set span  [ord::microns_to_dbu 100]
  set by_net [dict create]
  foreach item $over {
    lassign $item - pin_name sta_pin
    set iterm [sta::sta_to_db_pin $sta_pin]
    if {$iterm eq "NULL"} {
      error "clock_routes.tcl: $pin_name is not a cell pin"
    }
    set net [$iterm getNet]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      error "clock_routes.tcl: $pin_name is on the trunk ([$net getName]), which this stage does not change"
    }
    dict lappend by_net [$net getName] $iterm
    set ::clock_routes_sta_pin($iterm) $sta_pin
  }
  set nets {}
  dict for {net_name iterms} $by_net {
    set net [$block findNet $net_name]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock_routes.tcl: clock net $net_name has no driving cell"
    }
    lassign [clock_routes_location $driver] dx dy
    set strong [regexp {^sg13g2_buf_(8|16)$} [[[$driver getInst] getMaster] getName]]
    if {$strong} {
      set groups [clock_routes_groups $iterms $span]
    } else {
      # a weak driver gets one buffer beside it for every over-limit load
      set groups [list $iterms]
    }
    foreach group $groups {
      set sx 0
      set sy 0
      foreach iterm $group {
        lassign [clock_routes_location $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set gx [expr {$sx / [llength $group]}]
      set gy [expr {$sy / [llength $group]}]
      if {!$strong} {
        lassign [list $dx $dy] gx gy
      } elseif {abs($gx - $dx) + abs($gy - $dy) > $reach} {
        set gx [expr {($gx + $dx) / 2}]
        set gy [expr {($gy + $dy) / 2}]
      }
      while {[$block findInst clk_typ_slew_$::added] ne "NULL"} {
        incr ::added
      }
      set pins [lmap iterm $group {set ::clock_routes_sta_pin($iterm)}]
      set sta_net [get_nets -of_objects [lindex $pins 0]]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -load_pins $pins \
        -location [list [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy]] \
        -buffer_name clk_typ_slew_$::added -net_name clk_typ_slew_net_$::added
      puts [format "clock_routes.tcl: a buffer for %d pins of %s at (%.2f, %.2f)" \
        [llength $group] $net_name [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy]]
      lappend nets $net_name
      incr ::added
    }
  }
  return $nets
}

# Every cell but the new buffers is locked while legalizing; the nets of
# every cell whose place, master or nets changed lose their wires, and
# only those are routed again.
proc clock_routes_record {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

set route_args [list -output_drc [file join $::env(REPORTS_DIR) clock_routes_drc.rpt] -or_seed 1 -verbose 1]
set report [open $report_file w]
puts $report "clock pin slew at the typical corner on $odb_file (extracted with $::env(RCX_RULES))"
set repaired 0
set fillers_removed 0
for {set round 0} {1} {incr round} {
  set over [clock_routes_measure $round]
  set low [route_checks::trunk_low_runs]
  dict for {name runs} $low {
    puts $report "  trunk net $name: [join $runs {; }]"
  }
  if {![llength $over] && ![llength $::partial_nets] && ![dict size $low]} break
  if {$round >= 3} {
    close $report
    error "clock_routes.tcl: after three rounds [llength $over] clock pins are over [expr {$target * 1000}] ps, [llength $::partial_nets] nets have an open and [dict size $low] trunk nets run below Metal4 (see $report_file)"
  }
  if {!$fillers_removed} {
    remove_fillers
    set fillers_removed 1
  }
  foreach inst [$block getInsts] {
    set before([$inst getName]) [clock_routes_record $inst]
  }
  if {[llength $over]} {
    clock_routes_repair $over
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($name)]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set placement_args {}
  if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
    set placement_args $::env(DETAIL_PLACEMENT_ARGS)
  }
  detailed_placement {*}$placement_args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The nets of changed cells, the nets with an open, and the trunk lose
  # their wires.  The trunk is routed again whenever this stage routes:
  # kept with its wires, core_clk and clk_east_pin came out of the route
  # with an open, which the extraction showed as partial parasitics.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [clock_routes_record $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [concat $::partial_nets [route_checks::trunk_nets]] {
    dict set touched [$net getName] $net
  }
  # The trunk keeps the guides under which it was last routed on its
  # layers, and every other net that keeps its wires keeps its guides too,
  # so that the router lays again only the nets that lost their wires:
  # after a whole global route, it laid the trunk again with 48 to 190 um
  # runs on Metal3.
  set trunk_guides [route_checks::save_trunk_guides]
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "clock_routes.tcl: [dict size $touched] nets routed again: [join [dict keys $touched] {, }]"
  puts $report "  repaired: [dict size $touched] nets routed again"
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  }
  if {[env_var_exists_and_non_empty CLOCK_ROUTES_CLOCK_LAYERS]} {
    set_routing_layers -clock $::env(CLOCK_ROUTES_CLOCK_LAYERS)
  }
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend kept $net
    }
  }
  set kept_guides [route_checks::save_guides $kept]
  global_route
  puts "clock_routes.tcl: [llength $kept] routed nets keep their guides ([route_checks::restore_guides $kept_guides])"
  route_checks::restore_trunk_guides $trunk_guides
  detailed_route {*}$route_args
  for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  route_checks::hold_trunk_layers $route_args
  if {![design_is_routed]} {
    design_is_routed -verbose
    error "clock_routes.tcl: the design has unrouted nets"
  }
  set repaired 1
}
close $report

if {$repaired} {
  check_antennas -report_file [file join $::env(REPORTS_DIR) clock_routes_antennas.log]
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $odb_file
  puts "clock_routes.tcl: $::added clock buffers; $odb_file written"
} else {
  puts "clock_routes.tcl: nothing to repair; $odb_file kept as it was"
}
