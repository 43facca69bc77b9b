# ============================================================================
# flat_timing.tcl : flat slack and paths across partition boundaries
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

set path_count $::env(FLAT_PATHS)

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

proc level {name} {
  if {[regexp {^(u_partition_\d+)/} $name -> partition]} {
    return $partition
  }
  return top
}

# The partition pins on the nets that a data path runs through.
proc boundary_pins {path_end} {
  set crossed {}
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin] || [$pin is_top_level_port]} continue
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_pins -quiet -of_objects $net] {
        set name [get_full_name $other]
        if {[regexp {^u_partition_\d+/[^/]+$} $name] && [get_property $other is_hierarchical]} {
          dict set crossed $name 1
        }
      }
    }
  }
  dict keys $crossed
}

# ----------------------------------------------------------------------------
# Worst slack and failing endpoints
# ----------------------------------------------------------------------------
foreach {side word} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set failing {}
  set roles {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    if {[$path_end slack] >= 0.0} continue
    set name [get_full_name [$path_end pin]]
    if {![dict exists $failing $name]} {
      dict set failing $name 1
      dict incr roles [$path_end check_role]
    }
  }
  if {$worst > 1e-3} {
    result worst $word none
  } else {
    result worst $word [ns $worst]
  }
  result failing $word [dict size $failing] {*}$roles

  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $word.rpt
}

# ----------------------------------------------------------------------------
# Paths across a partition boundary
# ----------------------------------------------------------------------------
set boundary [get_pins u_partition_*/*]
if {[llength $boundary] == 0} {
  error "no partition pins found"
}
result boundary_pins [llength $boundary]

foreach {side word} {max setup min hold} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -through $boundary \
                      -group_path_count $path_count -endpoint_path_count 1] {
    lappend found [list [$path_end slack] $path_end]
  }
  set found [lrange [lsort -real -index 0 $found] 0 [expr {$path_count - 1}]]

  if {[llength $found] == 0} {
    result crossing $word none
  }
  foreach entry $found {
    lassign $entry slack path_end
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [$path_end pin]]
    result crossing $word [ns $slack] "[level $start] -> [level $end]" $start $end \
      [join [boundary_pins $path_end] " "]
  }

  report_checks -path_delay $side -through $boundary -group_path_count $path_count -sort_by_slack \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > crossing_$word.rpt
}

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival.
# Here that mean takes in the partitions' registers and the SRAMs, which
# sign-off of the top, with the partition as a Liberty view, leaves out.
set references {}
foreach line $lines {
  if {[regexp {get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    result reference $clock $pin [get_property [get_pins $pin] arrival_max_rise]
  }
}

result end
close $results
