# ============================================================================
# report_placed.tcl : placed slack by path class
# ============================================================================

# Run through ORFS ('make run RUN_SCRIPT=...') so that the level's libraries
# and results are known.  STAGE names the database, 3_place by default.

source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
} else {
  set stage 3_place
}
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) ${stage}_classes.rpt]
set out [open $report w]

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
foreach scene {slow fast} {
  set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 -sort_by_slack]
  set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
  puts $out "setup worst slack $scene: $worst"
}
puts $out "setup tns (all corners): [sta::format_time [sta::total_negative_slack_cmd max] 3]"
set hold_ends [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
if {[llength $hold_ends]} {
  puts $out "hold worst slack: [get_property [lindex $hold_ends 0] slack]"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A class is the kind of start and end point: a port, an SRAM pin or a
# register named by its first level of hierarchy.
proc point_class {pin} {
  if {[$pin is_top_level_port]} {
    regsub {\[[0-9]+\]$} [get_full_name $pin] {} name
    return "port $name"
  }
  set inst [$pin instance]
  set name [get_full_name $inst]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return "macro $name"
  }
  set top [lindex [split $name .] 0]
  if {$top eq $name} {
    return "top"
  }
  return $top
}

set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 \
  -endpoint_path_count 1 -slack_max 0.5 -sort_by_slack]
set classes {}
foreach end $ends {
  set slack [get_property $end slack]
  set key "[point_class [get_property $end startpoint]] -> [point_class [get_property $end endpoint]]"
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack 0 0.0 $end]
  }
  lassign [dict get $classes $key] worst count total first
  if {$slack < 0} {
    incr count
    set total [expr {$total + $slack}]
  }
  dict set classes $key [list $worst $count $total $first]
}

puts $out ""
puts $out [format "%-70s %9s %9s %6s" "class (slow corner, slack under 0.5 ns)" "worst" "tns" "fails"]
dict for {key values} $classes {
  lassign $values worst count total first
  puts $out [format "%-70s %9.3f %9.3f %6d" $key $worst $total $count]
}
close $out

# worst path of each class
sta::redirect_file_append_begin $report
sta::report_path_ends [lmap values [dict values $classes] {lindex $values 3}]
sta::redirect_file_end
puts "report_placed.tcl: classes in $report"
