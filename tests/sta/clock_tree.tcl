# ============================================================================
# clock_tree.tcl : clock arrival at every register of the flat design
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Flip-flops and latches, and every clock pin of the SRAMs, the BIST clocks
# among them.  Clock gates are part of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[sta::pin_direction $pin] eq "input" && [sta::is_clock $pin]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The rising edge at the pin, less the time of the source edge, taken
# midway between the early and the late arrival.  That removes the 5%
# derate, which models variation and is not part of the tree's delay.
# The latest late arrival is kept as well, for comparison.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
      dict lappend found $clock $latency
      if {$side eq "max"} {
        dict lappend late $clock $latency
      }
    }
    $paths finish
  }
  set measured {}
  dict for {clock values} $found {
    set midpoint [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    dict set measured $clock [list $midpoint [tcl::mathfunc::max {*}[dict get $late $clock]]]
  }
  return $measured
}

# Arrivals are searched on demand, and the parasitics dropped the earlier ones.
sta::worst_slack_cmd max

set unclocked 0
set table {}
dict for {name pin} $sinks {
  set found [arrivals $pin]
  if {[dict size $found] == 0} {
    incr unclocked
    continue
  }
  set level top
  regexp {^(u_partition_\d+)/} $name -> level
  set macro [string match RM_IHPSG13_* [get_name [[$pin instance] cell]]]
  dict for {clock latencies} $found {
    lassign $latencies latency late
    dict lappend table $clock [list $latency $name $level $macro $late]
  }
}
result unclocked $unclocked
if {[dict size $table] == 0} {
  error "no clock reaches a register"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

dict for {clock rows} $table {
  set rows   [lsort -real -index 0 $rows]
  set values [lmap row $rows { lindex $row 0 }]
  set first  [lindex $values 0]
  set last   [lindex $values end]
  set late   [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 4 }]]
  result sinks $clock [llength $rows] [format %.4f $first] [format %.4f [mean $values]] \
    [format %.4f $last] [format %.4f [expr {$last - $first}]] [format %.4f $late]

  # Spread inside each level, to show which part of the tree sets the skew.
  set levels {}
  foreach row $rows {
    dict lappend levels [lindex $row 2] [lindex $row 0]
  }
  dict for {level values} $levels {
    result level $clock $level [llength $values] [format %.4f [lindex $values 0]] \
      [format %.4f [mean $values]] [format %.4f [lindex $values end]]
  }

  # Sign-off's own mean leaves out the SRAMs and any hardened block.
  set own {}
  foreach row $rows {
    if {[lindex $row 2] eq "top" && ![lindex $row 3]} {
      lappend own [lindex $row 0]
    }
  }
  if {[llength $own]} {
    result own_mean $clock [llength $own] [format %.4f [mean $own]]
  }

  foreach row [lrange [lreverse $rows] 0 9] {
    lassign $row latency name level
    result latest $clock [format %.4f $latency] $level $name
  }
  foreach row [lrange $rows 0 9] {
    lassign $row latency name level
    result earliest $clock [format %.4f $latency] $level $name
  }
}

result end
close $results
