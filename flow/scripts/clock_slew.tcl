# ============================================================================
# clock_slew.tcl : clock pin slew at the typical corner in each ECO round
# ============================================================================

# Sign-off holds every clock pin to 150 ps of slew at the typical corner
# (its clocks check).  Clock tree synthesis holds the tree to its own limit
# on placement estimates at the slow corner, and every later step that
# lays out a clock net again (antenna repair after detailed routing, the
# ECO rounds' diodes and routes) can move a pin's slew: on
# himlung_rtp_eco2_7 a register 770 um from the rest of its leaf read
# 170.5 ps after the first ECO round had put a diode at its clock pin and
# routed the net again.  The ECO rounds load the slow and fast corners only.
#
# Each ECO round of either level (flow/scripts/eco_touched.tcl) measures
# the layout it reads, before its repair, and gives every clock pin over
# the target a clock buffer, which the round then legalizes, times and
# routes with its other changes; that covers the steps before the round
# (the routed base, or the round before).  After its routes it measures
# again, and a pin still over the target, or a net with an open, stops the
# round.
#
# clock_slew::measure LABEL writes the session's database and has a second
# session, with the typical corner alone, extract it with the flow's
# extraction rules (the nominal rules that sign-off reads for that corner)
# and measure every register, latch, macro and clock gate clock pin; it
# returns a dict: over (a list of {slew pin} over the target, slew in ns),
# partial (nets whose extraction is partial, an open), count, worst and
# worst_pin.  The extraction runs in a session of its own because it
# re-encodes the wires that it reads: in one session, the detailed router
# then stopped on non-orthogonal wires of untouched nets (DRT-1010).
# clock_slew::repair OVER inserts the buffers: halfway along the wire
# when the pins lie more than 300 um from their driver, else at their
# centre, or beside a driver that is not a buf_8 or buf_16.
#
# Environment: CLOCK_SLEW_TARGET_PS, CLOCK_SLEW_TYP_LIBS (the measuring
# session's typical Liberty, where the flow's TYP_LIB_FILES lacks a view),
# and the flow's RCX_RULES.

# ----------------------------------------------------------------------------
# Measuring session
# ----------------------------------------------------------------------------
# register, latch and macro clock pins, and the clock pins of clock gates
proc clock_slew_sinks {} {
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {[llength $pin] != 1} {
      error "clock_slew.tcl: no timing pin for [$inst getName]/CLK"
    }
    lappend pins $pin
  }
  return $pins
}

# One line for each sink over the target (slew in ns, the pin as the
# database names it), one for each net with partial parasitics, and a last
# line with the number of sinks, the worst and the number of partial nets.
if {[info exists ::env(CLOCK_SLEW_MEASURE)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  set target [expr {$::env(CLOCK_SLEW_TARGET_PS) / 1000.0}]
  if {$::env(CORNERS) ne "typ"} {
    error "clock_slew.tcl: the measuring session must load the typical corner alone, not '$::env(CORNERS)'"
  }
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(CLOCK_SLEW_ODB)
  read_sdc $::env(CLOCK_SLEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file "[file rootname $::env(CLOCK_SLEW_MEASURE)].spef"
  write_spef $spef_file
  read_spef $spef_file

  set stream [open $::env(CLOCK_SLEW_MEASURE) w]
  set worst {0 -}
  set sinks [clock_slew_sinks]
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock_slew.tcl: no slew at [get_full_name $pin]"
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

  # The annotation report names each partly annotated driver with one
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
        error "clock_slew.tcl: the annotation report names driver $driver, which is not a pin"
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    } else {
      set bterm [[ord::get_db_block] findBTerm $driver]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net eq "NULL"} {
      error "clock_slew.tcl: the annotation report names driver $driver, whose net is not found"
    }
    puts $stream "partial\t[$net getName]"
  }
  if {$partial_count < 0} {
    error "clock_slew.tcl: report_parasitic_annotation gave no count of partially annotated drivers"
  }
  puts $stream "sinks\t[llength $sinks]\t[lindex $worst 0]\t[lindex $worst 1]\t$partial_count"
  close $stream
  exit
}

# ----------------------------------------------------------------------------
# In the ECO session
# ----------------------------------------------------------------------------
namespace eval clock_slew {
  variable script [file normalize [info script]]
  variable target [expr {$::env(CLOCK_SLEW_TARGET_PS) / 1000.0}]
  variable added  0
}

proc clock_slew::measure {label} {
  variable script
  variable target
  set odb [file join $::env(OBJECTS_DIR) clock_slew_$label.odb]
  set sdc [file join $::env(OBJECTS_DIR) clock_slew_$label.sdc]
  set tsv [file join $::env(OBJECTS_DIR) clock_slew_$label.tsv]
  set log [file join $::env(LOG_DIR) clock_slew_$label.log]
  file delete -force $tsv
  write_db $odb
  write_sdc $sdc
  if {[info exists ::env(CLOCK_SLEW_TYP_LIBS)] && $::env(CLOCK_SLEW_TYP_LIBS) ne ""} {
    set libs $::env(CLOCK_SLEW_TYP_LIBS)
  } elseif {[info exists ::env(TYP_LIB_FILES)] && $::env(TYP_LIB_FILES) ne ""} {
    set libs $::env(TYP_LIB_FILES)
  } else {
    error "clock_slew.tcl: neither CLOCK_SLEW_TYP_LIBS nor TYP_LIB_FILES names the typical Liberty"
  }
  set status [catch {exec env CLOCK_SLEW_MEASURE=$tsv CLOCK_SLEW_ODB=$odb CLOCK_SLEW_SDC=$sdc \
    CORNERS=typ TYP_LIB_FILES=$libs \
    [info nameofexecutable] -exit -no_init -no_splash -threads 1 $script >& $log} result]
  if {$status || ![file exists $tsv]} {
    error "clock_slew.tcl: the measuring session '$label' failed ($result); see $log"
  }
  set block [ord::get_db_block]
  set over {}
  set partial {}
  set summary {}
  set stream [open $tsv]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      over {
        lassign $fields - slew name
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
          error "clock_slew.tcl: the measurement names $name, which is not a pin"
        }
        lappend over [list $slew $name]
      }
      partial {
        if {[$block findNet [lindex $fields 1]] eq "NULL"} {
          error "clock_slew.tcl: the measurement names net [lindex $fields 1], which is not in the design"
        }
        lappend partial [lindex $fields 1]
      }
      sinks {
        set summary [lrange $fields 1 end]
      }
      default {
        error "clock_slew.tcl: unread line in $tsv: $line"
      }
    }
  }
  close $stream
  if {[llength $summary] != 4} {
    error "clock_slew.tcl: $tsv has no summary line"
  }
  lassign $summary count worst worst_pin partial_count
  if {$partial_count != [llength $partial]} {
    error "clock_slew.tcl: $partial_count partly annotated drivers counted, [llength $partial] nets named"
  }
  set over [lsort -real -decreasing -index 0 $over]
  set line [format "%s: %d clock pins at the typical corner, worst %.1f ps at %s, %d over %.0f ps; %d nets with an open%s" \
    $label $count [expr {$worst * 1000}] $worst_pin [llength $over] [expr {$target * 1000}] \
    [llength $partial] [expr {[llength $partial] ? ": [join $partial {, }]" : ""}]]
  puts "clock_slew.tcl: $line"
  set report [open [file join $::env(REPORTS_DIR) clock_slew.rpt] a]
  puts $report $line
  foreach item $over {
    puts $report [format "  %.1f ps  %s" [expr {[lindex $item 0] * 1000}] [lindex $item 1]]
  }
  close $report
  return [dict create over $over partial $partial count $count worst $worst worst_pin $worst_pin]
}

proc clock_slew::location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# groups of pins within span DBU of the group's first pin
proc clock_slew::groups {iterms span} {
  set groups {}
  foreach iterm $iterms {
    lassign [location $iterm] x y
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

# Inserts the buffers, placed but not legalized; returns their number.
proc clock_slew::repair {over} {
  variable added
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 300]
  set span  [ord::microns_to_dbu 100]
  set by_net [dict create]
  foreach item $over {
    set name [lindex $item 1]
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL"} {
      error "clock_slew.tcl: $name is not a cell pin"
    }
    set net [$iterm getNet]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      error "clock_slew.tcl: $name is on the trunk ([$net getName]), which the rounds do not change"
    }
    dict lappend by_net [$net getName] $iterm
  }
  set count 0
  dict for {net_name iterms} $by_net {
    set net [$block findNet $net_name]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock_slew.tcl: clock net $net_name has no driving cell"
    }
    lassign [location $driver] dx dy
    set strong [regexp {^sg13g2_buf_(8|16)$} [[[$driver getInst] getMaster] getName]]
    set groups [expr {$strong ? [groups $iterms $span] : [list $iterms]}]
    foreach group $groups {
      set sx 0
      set sy 0
      foreach iterm $group {
        lassign [location $iterm] x y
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
      while {[$block findInst clk_typ_slew_$added] ne "NULL"} {
        incr added
      }
      set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy]] \
        -buffer_name clk_typ_slew_$added -net_name clk_typ_slew_net_$added
      puts [format "clock_slew.tcl: a buffer for %d pins of %s at (%.2f, %.2f)" \
        [llength $group] $net_name [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy]]
      incr added
      incr count
    }
  }
  return $count
}
